FORMAL_DIR ?= build/formal
FORMAL_RTL = $(FORMAL_DIR)/rtl
FORMAL_PROOFS = sweep_collar pop_collar

.PHONY: formal

formal: $(FORMAL_PROOFS:%=$(FORMAL_DIR)/%.pass)

# each proof has a task on a changed copy of one RTL line, which must fail
$(FORMAL_DIR)/%.pass: tests/formal/%.sby tests/formal/*.sv $(wildcard rtl/*/*.sv) \
		$(FORMAL_RTL)/smb_mbist_sequencer_early_select.sv $(FORMAL_RTL)/smb_mbist_sequencer_read_first.sv \
		$(FORMAL_RTL)/smb_partition_store_select_early.sv
	rm -f $@
	SMB_FORMAL_RTL=$(abspath $(FORMAL_RTL)) sby -f --sequential --prefix $(FORMAL_DIR)/$* $<
	touch $@

# copies with one line changed, checked to differ in exactly that line before they are kept
define formal_edit
	mkdir -p $(@D)
	sed $(1) $< > $@.edit
	test "$$(diff $< $@.edit | grep -c '^>')" = 1
	mv $@.edit $@
endef

# the select rises with the start, without the drain
$(FORMAL_RTL)/smb_mbist_sequencer_early_select.sv: rtl/top/smb_mbist_sequencer.sv
	$(call formal_edit,"s/            active <= 1'b1;/            active <= 1'b1; select <= 1'b1;/")

# the first March element reads where it should write
$(FORMAL_RTL)/smb_mbist_sequencer_read_first.sv: rtl/top/smb_mbist_sequencer.sv
	$(call formal_edit,'s/assign operation_write = (element == 3.d0) || phase;/assign operation_write = phase;/')

# the descriptor store takes the select one register earlier, level with the load path's
$(FORMAL_RTL)/smb_partition_store_select_early.sv: rtl/partition/smb_partition.sv
	$(call formal_edit,'s/    .mbist_select     (mbist_select_west)/    .mbist_select     (mbist_select)/')
