# ============================================================================
# Makefile : switchover model check
# ============================================================================

BUILD   := ../../build/model/switchover
RUMUR   := rumur --threads 4 --deadlock-detection stuck
CFLAGS  := -O2 -mcx16
TIMEOUT := 300

.PHONY: all run mutants limits

all: run mutants limits

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

run: $(BUILD)/switchover.verifier
	timeout $(TIMEOUT) $< > $(BUILD)/switchover.log 2>&1 || { tail -n 60 $(BUILD)/switchover.log; exit 1; }
	grep -q "No error found" $(BUILD)/switchover.log
	grep -E "cover|states, " $(BUILD)/switchover.log

$(BUILD):
	mkdir -p $@

$(BUILD)/switchover.c: switchover.m | $(BUILD)
	$(RUMUR) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	gcc $(CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Variants
# ----------------------------------------------------------------------------

# Broken designs. Each must fail on its own property.
MUTANTS := rx_section0 flip_on_ack no_flush defer_to_far rx_needs_align

rx_section0_sed       := s/^    if passed then/    if first_passed = 0 \& !frame.lost then/
rx_section0_expect    := frame demapped with the wrong calendar
flip_on_ack_sed       := s/^    if tx\[e\]\.state = WAIT_CA_LOW/    if tx[e].state = REQUEST \& rx[e].ca then tx[e].c := 1 - tx[e].c; end;\n&/
flip_on_ack_expect    := calendar changed within a frame
no_flush_sed          := /^    link\[f\]\.count := 0;/d; /^    undefine link\[f\]\.frame;/d
no_flush_expect       := frame received out of order
defer_to_far_sed      := s/if tx\[e\]\.state = REQUEST & rx\[e\]\.ca then/if tx[e].state = REQUEST \& rx[e].ca \& !rx[e].cr then/
defer_to_far_expect   := "pending switch completes once faults end" violated
rx_needs_align_sed    := s/e != f & link\[f\]\.count > 0/e != f \& link[f].count > 0 \& rx[e].aligned/
rx_needs_align_expect := deadlock

# The handshake as stated, without the exemptions of the model. Each must
# still fail, and its log keeps the counterexample.
LIMITS := lost_switch_frame lost_frame_after_reset stale_ack stale_ack_far_end stale_ack_gated

lost_switch_frame_sed         := s/if rx\[e\]\.aligned & passed then/if rx[e].aligned then/
lost_switch_frame_expect      := frame demapped with the wrong calendar
lost_frame_after_reset_sed    := s/if rx\[e\]\.aligned & passed then/if rx[e].aligned \& (passed | frame.data_map = 0 \& tx[f].state = IDLE) then/
lost_frame_after_reset_expect := frame demapped with the wrong calendar
stale_ack_sed                 := s/assert rx\[e\]\.ca_fresh | after_reset/assert rx[e].ca_fresh/
stale_ack_expect              := switch taken on the acknowledge of an earlier request

# Exempt only the end that was itself reset, to expose the far end's case.
stale_ack_far_end_sed    := s/^    busy     : boolean;/&\n    was_reset : boolean;/; \
                            s/^    tx\[e\]\.busy     := false;/&\n    tx[e].was_reset := false;/; \
                            s/^    after_reset := true;/&\n    tx[e].was_reset := true;/; \
                            s/^      after_reset := false;/&\n      for g : LinkEnd do tx[g].was_reset := false; end;/; \
                            s/assert rx\[e\]\.ca_fresh | after_reset/assert rx[e].ca_fresh | tx[e].was_reset/
stale_ack_far_end_expect := switch taken on the acknowledge of an earlier request

# A request gate on the local receiver does not remove the stale acknowledge.
stale_ack_gated_sed    := s/assert rx\[e\]\.ca_fresh | after_reset/assert rx[e].ca_fresh/; \
                          s/e != f & tx\[e\]\.state = IDLE/e != f \& tx[e].state = IDLE \& rx[e].aligned \& !rx[e].ca/
stale_ack_gated_expect := switch taken on the acknowledge of an earlier request

mutants: $(MUTANTS:%=$(BUILD)/%.failed)

limits: $(LIMITS:%=$(BUILD)/%.failed)

# A sed that matches nothing would leave the model unchanged, so it fails.
$(BUILD)/%.m: switchover.m | $(BUILD)
	sed -e '$($*_sed)' $< > $@
	! cmp -s $< $@

$(BUILD)/%.failed: $(BUILD)/%.verifier
	! timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1
	grep -q -F '$($*_expect)' $(BUILD)/$*.log
	@echo '$*: failed with $($*_expect)'
	touch $@

.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%.verifier
