#------------------------------------------------------------------------------
# handshake.mk  Hold rules of the command handshake words and their fault run
#------------------------------------------------------------------------------

HANDSHAKE_BUILD  = build/handshake
HANDSHAKE_SOURCE ?= .

.PHONY: handshake handshake-fault

handshake:
	bash scripts/handshake.sh --rtl-root $(HANDSHAKE_SOURCE) --build $(HANDSHAKE_BUILD)/run

# The check must fail on the handshake whose words a reset can change while the other domain samples them
handshake-fault:
	rm -rf $(HANDSHAKE_BUILD)/fault
	mkdir -p $(HANDSHAKE_BUILD)/fault
	cp -r $(HANDSHAKE_SOURCE)/rtl $(HANDSHAKE_BUILD)/fault/rtl
	patch -s -p1 -d $(HANDSHAKE_BUILD)/fault < tests/faults/handshake_unheld.patch
	if bash scripts/handshake.sh --rtl-root $(HANDSHAKE_BUILD)/fault --build $(HANDSHAKE_BUILD)/fault/run \
	    > $(HANDSHAKE_BUILD)/fault/handshake.log 2>&1; then \
	    echo "handshake passed with words that the resets change"; exit 1; fi
	@for miss in "register port words changed" "completion_code changed after acknowledge rose"; do \
	  grep -m 1 "FAIL.*$$miss" $(HANDSHAKE_BUILD)/fault/handshake.log || \
	    { echo "handshake failed, but not with '$$miss', see $(HANDSHAKE_BUILD)/fault/handshake.log"; exit 1; }; \
	done
	@echo "handshake-fault: both hold misses were reported"
