MASK_BASE ?= $(BASE_BUILD)/6_final.gds
MASK_GDS ?= $(BUILD)/6_final.gds
MASK_LIST ?= $(VIEWS)/$(DESIGN_NAME)_mask_list.txt
MASK_BASE_DEF ?= $(MASK_BASE:.gds=.def)
MASK_MOVED_CELL ?= spare_c03_nand0

.PHONY: mask_list mask_list_refuses_bad

# layers of the GDS that differ from the release's, each of which must be a routing metal or via
mask_list:
	@mkdir -p $(dir $(MASK_LIST)) $(LOGS)
	python3 scripts/mask_list.py $(MASK_BASE) $(MASK_GDS) -o $(MASK_LIST) > $(LOGS)/mask_list.log 2>&1 \
	  || { grep -E '^(FAIL|Traceback)' $(LOGS)/mask_list.log || tail -5 $(LOGS)/mask_list.log; exit 1; }
	@tail -1 $(MASK_LIST) | grep -q '^PASS' || { tail -5 $(LOGS)/mask_list.log; echo "FAIL no PASS line"; exit 1; }
	@cat $(MASK_LIST)

# The compare must refuse the release with one standard cell moved by a site, for its base layers. The moved layout
# has a folder of its own, since the GDS reader also reads every LEF beside a DEF, and the view checks leave an
# abstract of the block in the folder of bad inputs.
MOVED_CELL = $(CHECKS)/bad/moved_cell
mask_list_refuses_bad:
	@rm -rf $(MOVED_CELL) && mkdir -p $(MOVED_CELL)
	python3 tests/cases/move_cell.py $(MASK_BASE_DEF) $(MOVED_CELL)/moved_cell.def $(MASK_MOVED_CELL)
	python3 flow/stream_gds.py $(DESIGN_NAME) $(MOVED_CELL)/moved_cell.def $(MOVED_CELL)/moved_cell.gds \
	  > $(MOVED_CELL)/moved_cell_gds.log 2>&1 || { tail -20 $(MOVED_CELL)/moved_cell_gds.log; exit 1; }
	@if python3 scripts/mask_list.py $(MASK_BASE) $(MOVED_CELL)/moved_cell.gds > $(MOVED_CELL)/mask_list.log 2>&1; then \
	  echo "FAIL the mask list passed a layout with $(MASK_MOVED_CELL) moved"; exit 1; fi
	@grep '^FAIL base layers differ: ' $(MOVED_CELL)/mask_list.log \
	  || { tail -3 $(MOVED_CELL)/mask_list.log; echo "FAIL the mask list failed for another reason"; exit 1; }
	@echo "PASS the mask list refuses a layout with $(MASK_MOVED_CELL) moved by one site"
