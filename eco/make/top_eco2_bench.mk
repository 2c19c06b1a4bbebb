# The bench's RECORD_STALLED and REVISION checks of ECO 2, on the patched sources and on four
# wrong patches (tests/eco2/README.rst)

.PHONY: test-eco2-bench

test-eco2-bench: $(ECO2_STAMP)
	bash tests/eco2/run_wrong_patches.sh
