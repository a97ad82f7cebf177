# Antenna check of the streamed layout with the gates and wire inside the macros

PDK_ROOT ?= /opt/pdk
ANTENNA_DIR ?= build/antenna
ANTENNA_GDS ?= $(F)/6_final.gds
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 4
ANTENNA_LIMIT ?= 220

.PHONY: antenna-strict

# Derive the strict deck from the kit's antenna deck. A diode or driver then protects a
# gate only on the layers at and above the metal that joins it, where the kit's deck lets
# a diode joined on any layer protect every layer.
$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc mk/antenna.mk
	@mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	@test "$$(grep -c "put('has_diode', 0)" $@.new)" = 1 \
	    && test "$$(grep -c '{ "d" => diode, var =>' $@.new)" = 1 \
	    && test "$$(grep -c 'area(d) > 0.16 ? 0 : area(#{var})' $@.new)" = 1 \
	    && test "$$(grep -c "^ *script_dir = '/" $@.new)" = 1 \
	    || { echo "antenna-strict: FAIL  an edit of the kit's antenna deck found no line"; rm -f $@.new; exit 1; }
	mv $@.new $@

# Run the strict deck on the layout and read its markers
antenna-strict: $(ANTENNA_DIR)/strict.drc
	@test -f $(ANTENNA_GDS) || { echo "antenna-strict: FAIL  no layout $(ANTENNA_GDS)"; exit 1; }
	@echo "antenna-strict: strict antenna deck on $(ANTENNA_GDS), $(ANTENNA_THREADS) threads"
	@rm -f $(ANTENNA_DIR)/antenna.lyrdb
	@start=$$(date +%s); \
	$(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=pointer_agc \
	    -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/antenna.log 2>&1 \
	    || { echo "antenna-strict: FAIL  klayout stopped, see $(ANTENNA_DIR)/antenna.log"; exit 1; }; \
	echo "antenna-strict: deck took $$(( $$(date +%s) - start )) s"
	python3 $(FLOW_SRC)/antenna_markers.py $(ANTENNA_DIR)/antenna.lyrdb --limit $(ANTENNA_LIMIT) \
	    | tee $(ANTENNA_DIR)/antenna_markers.txt
