# Routed layout picture committed under runs/: macros, supply straps and the wire density of
# the lower and upper routing layers
.PHONY: picture
picture: build/$(DESIGN)/6_final.gds
	PICTURE_DB=build/$(DESIGN)/6_final.odb PICTURE_PNG=runs/layout.png openroad -python -exit scripts/routed_picture.py

# Cell density of the placed database (runs/place.png)
.PHONY: picture-placed
picture-placed: build/$(DESIGN)/3_place.odb
	PICTURE_DB=$< PICTURE_PNG=runs/place.png openroad -python -exit scripts/layout_picture.py
