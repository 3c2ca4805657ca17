# Layout picture committed under runs/, made from the routed GDS
.PHONY: picture
picture: build/$(DESIGN)/6_final.gds
	PICTURE_GDS=$< PICTURE_LYP=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp PICTURE_PNG=runs/layout.png \
	  QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/routed_picture.py

# Cell density of the placed database (runs/place.png)
.PHONY: picture-placed
picture-placed: build/$(DESIGN)/3_place.odb
	PICTURE_DB=$< PICTURE_PNG=runs/place.png openroad -python -exit scripts/layout_picture.py
