FHC_ROOT ?= $(CURDIR)
FHC_ODB ?= $(FHC_ROOT)/build/flow/results/asap7/fhc/base/3_3_place_gp.odb
FHC_IMAGE ?= $(FHC_ROOT)/runs/images/placed.png
FHC_IMAGE_WORK = $(FHC_ROOT)/build/image

.PHONY: image

image:
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set"; exit 1; }
	mkdir -p $(FHC_IMAGE_WORK) $(dir $(FHC_IMAGE))
	rm -f $(FHC_IMAGE_WORK)/placed.def
	FHC_ODB=$(FHC_ODB) FHC_DEF=$(FHC_IMAGE_WORK)/placed.def \
	  openroad -no_init -no_splash -exit -threads 2 $(FHC_ROOT)/scripts/layout_image.tcl \
	  > $(FHC_IMAGE_WORK)/def.log 2>&1 || { tail -20 $(FHC_IMAGE_WORK)/def.log; exit 1; }
	$(PYTHON_EXE) $(FHC_ROOT)/scripts/layout_image.py $(FHC_IMAGE_WORK)/placed.def $(FHC_IMAGE) \
	  > $(FHC_IMAGE_WORK)/image.log 2>&1 || { tail -20 $(FHC_IMAGE_WORK)/image.log; exit 1; }
	@tail -1 $(FHC_IMAGE_WORK)/image.log

FHC_GRT_ODB ?= $(FHC_ROOT)/build/flow/results/asap7/fhc/base/5_1_grt.odb
FHC_CONGESTION ?= $(FHC_ROOT)/runs/images/congestion.png
FHC_CONGESTION_WORK = $(FHC_ROOT)/build/congestion

.PHONY: congestion-map

congestion-map:
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set"; exit 1; }
	mkdir -p $(FHC_CONGESTION_WORK) $(dir $(FHC_CONGESTION))
	rm -f $(FHC_CONGESTION_WORK)/congestion.map
	FHC_ODB=$(FHC_GRT_ODB) FHC_MAP=$(FHC_CONGESTION_WORK)/congestion.map \
	  openroad -no_init -no_splash -exit -threads 2 $(FHC_ROOT)/scripts/congestion_map.tcl \
	  > $(FHC_CONGESTION_WORK)/map.log 2>&1 || { tail -20 $(FHC_CONGESTION_WORK)/map.log; exit 1; }
	$(PYTHON_EXE) $(FHC_ROOT)/scripts/congestion_map.py $(FHC_CONGESTION_WORK)/congestion.map $(FHC_CONGESTION) \
	  > $(FHC_CONGESTION_WORK)/image.log 2>&1 || { tail -20 $(FHC_CONGESTION_WORK)/image.log; exit 1; }
	@tail -1 $(FHC_CONGESTION_WORK)/image.log
