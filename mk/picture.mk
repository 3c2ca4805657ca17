# Layout picture committed under runs/, made from the placed database
.PHONY: picture
picture: build/$(DESIGN)/3_place.odb
	PICTURE_DB=$< PICTURE_PNG=runs/place.png openroad -python -exit scripts/layout_picture.py
