PICTURE_ODB ?= build/rdu/results/asap7/rdu/base/3_place.odb
PICTURE ?= runs/rdu_layout.png
# an eco stage's list of the cells that it added, drawn in their own colour
PICTURE_MARK ?=

.PHONY: picture
picture:
	@test -f $(PICTURE_ODB) || { echo "no database $(PICTURE_ODB)"; exit 1; }
	@mkdir -p build/picture
	ODB=$(PICTURE_ODB) OUT=build/picture/boxes.txt MARK=$(PICTURE_MARK) openroad -no_init -no_splash -threads 1 -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/boxes.txt $(PICTURE) 1200 256
