# Scan shift simulation on the final netlists, and its self-test on a broken chain

# Absolute, because the simulator runs from inside the work folder
SCAN_OUT         ?= $(abspath $(BUILD)/scan)
SCAN_SIMULATOR   ?= icarus
SCAN_THREADS     ?= 2
SLICE_FINAL_V    ?= $(BUILD)/zrop_slice/results/asap7/zrop_slice/base/6_final.v
TOP_FINAL_V      ?= $(BUILD)/zrop_top/results/asap7/zrop_top/base/6_final.v
SCAN_SHIFT        = $(PYTHON_EXE) scripts/scan_shift.py --simulator $(SCAN_SIMULATOR) --threads $(SCAN_THREADS)

.PHONY: scan-shift scan-slice-shift scan-top-shift scan-selftest
scan-shift: scan-slice-shift scan-top-shift

scan-slice-shift:
	@$(SCAN_SHIFT) $(SLICE_FINAL_V) --work $(SCAN_OUT)/zrop_slice --save-chains $(SCAN_OUT)/zrop_slice/chains.json

# The top's netlist holds the slices as instances, so the slice's netlist is read with it.
scan-top-shift:
	@$(SCAN_SHIFT) $(TOP_FINAL_V) --slice-netlist $(SLICE_FINAL_V) --work $(SCAN_OUT)/zrop_top

# The broken netlist is checked against the chains traced on the good one, so
# that the simulation, not the tracer, must find the break. The tapped one is
# traced: a net from a scan input port to its first flop must carry nothing
# but the chain.
scan-selftest: scan-slice-shift
	@$(PYTHON_EXE) tests/cases/scan_break.py $(SLICE_FINAL_V) $(SCAN_OUT)/zrop_slice/chains.json \
	  $(SCAN_OUT)/broken/zrop_slice.v 3
	@status=0; $(SCAN_SHIFT) $(SCAN_OUT)/broken/zrop_slice.v --work $(SCAN_OUT)/broken \
	  --reference $(SCAN_OUT)/zrop_slice/chains.json > $(SCAN_OUT)/broken/shift.log 2>&1 || status=$$?; \
	cat $(SCAN_OUT)/broken/shift.log; \
	if [ $$status -eq 0 ]; then \
	  echo "scan selftest: FAIL, the shift passed on the broken chain"; exit 1; \
	elif ! grep -q '^3 .* FAIL .* bits wrong' $(SCAN_OUT)/broken/shift.log \
	  || [ $$(grep -c ' FAIL .* bits wrong' $(SCAN_OUT)/broken/shift.log) -ne 1 ]; then \
	  echo "scan selftest: FAIL, the shift failed for another reason than chain 3"; exit 1; \
	fi; \
	echo "scan selftest: pass, the shift caught the break in chain 3"
	@$(PYTHON_EXE) tests/cases/scan_tap.py $(SLICE_FINAL_V) $(SCAN_OUT)/zrop_slice/chains.json \
	  $(SCAN_OUT)/tapped/zrop_slice.v 3
	@status=0; $(SCAN_SHIFT) $(SCAN_OUT)/tapped/zrop_slice.v --work $(SCAN_OUT)/tapped \
	  > $(SCAN_OUT)/tapped/shift.log 2>&1 || status=$$?; \
	cat $(SCAN_OUT)/tapped/shift.log; \
	if [ $$status -eq 0 ]; then \
	  echo "scan selftest: FAIL, the trace took a chain net with a functional load"; exit 1; \
	elif ! grep -q 'chain 3: the chain net after scan_in\[3\] also reaches scan_tap_load/A' $(SCAN_OUT)/tapped/shift.log; then \
	  echo "scan selftest: FAIL, the shift failed for another reason than the load on chain 3"; exit 1; \
	fi; \
	echo "scan selftest: pass, the trace caught the functional load on chain 3"
