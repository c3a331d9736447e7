# Release 1.1 tops: the integrity stop as a functional ECO

# Each revision's 1.1 top is its 1.0 routed top with the changed registers'
# new fan-in cones copied in from the 1.1 synthesized netlist, on the 1.1
# bank with spares; the final's two wide port registers take a mask gate on
# their old next-state nets instead. Included after eco/release11.mk and
# eco/spares.mk.
R11_TOP_DIR := $(R11_DIR)/icc_top
R11F_TOP_DIR := $(R11F_DIR)/icc_top
R11F_BANK_LINK := $(R11F_DIR)/icc_bank
R11_TOP_RTL = $(addprefix $(R11_DIR)/src/,$(TOP_RTL))
R11F_TOP_RTL = $(addprefix $(R11F_DIR)/src/,$(TOP_RTL))

# Registers whose next state the integrity stop changes
# cnt_rsp_data: bit 83 (error) and 69:0 (major and minor) take the stop's
#   mask; 82:70, the request ID, keep their next state.
# reenc_req_data: 96:65 are cleared in transfers 1 to 4, 64 carries the stop
#   flag and 63:0 are cleared; 99:97, the transfer number, keep theirs.
# rdata_core_q: bit 3 reads STATUS.STOPPED and bit 4 the ID's release minor
#   (0x1CC0_0100 to 0x1CC0_0110, 0x1CC0_0101 to 0x1CC0_0111); the other
#   bits read as before.
# u_reg_file.stop is the new register, set by the integrity error pulse and
# cleared by the core reset.
R11_CHANGED_REGISTERS := u_rsp_return.cnt_rsp_data[83] u_rsp_return.cnt_rsp_data[69:0] \
  u_reenc_queue.reenc_req_data[96:0] u_reg_port.rdata_core_q[4:3]
R11_NEW_REGISTERS := u_reg_file.stop

# The other bits of the same registers keep their next state, which the cone
# script proves, as it proves that each listed one changes.
R11_UNCHANGED_REGISTERS := u_rsp_return.cnt_rsp_data[82:70] u_reenc_queue.reenc_req_data[99:97] \
  u_reg_port.rdata_core_q[2:0] u_reg_port.rdata_core_q[31:5]

# Slow-corner cell libraries, for the script's proofs
ECO_LIBERTY := $(foreach vt,L R SL,$(foreach group,SEQ_$(vt)VT_SS_nldm_220123 INVBUF_$(vt)VT_SS_nldm_220122 \
  SIMPLE_$(vt)VT_SS_nldm_211120 AO_$(vt)VT_SS_nldm_211120 OA_$(vt)VT_SS_nldm_211120, \
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib*))))

# Repair of the change
# The new paths are repaired to the setup margin of the final's ECO stage,
# which holds twice the 32 ps that flat timing read below the top alone on a
# port path of the final (run record "Final revision: ECO stage for flat
# timing"). Unchanged cells are held throughout.
R11_ECO_SETUP_MARGIN := 60

# The base's flat hold at the fast corner had 0.8 ps on dram_fill_data[514]
# to u_leaf_path.g_buffer[1].tag[2], because the port budget's reference
# register is clocked 57 ps before that landing buffer (design review R4-4).
# Flat timing reads these captures 9 to 12 ps below the top alone, so each
# input of the buffer with less than 21 ps in the top alone gets a delay cell,
# which leaves about the 9 ps that each level has alone. With one cell on
# tag[2] only, flat timing found node[367] next at 3.2 ps.
R11_DELAY_PINS := u_leaf_path.g_buffer[1].*/D
R11_DELAY_BELOW := 21
R11_DELAY_CELL := HB1xp67_ASAP7_75t_R

# The final's two wide port registers take their stop as a mask on the old
# next state: a gate on each register's D net in the routed database, which
# scripts/eco_masks.py writes and proves, so the routed logic behind it stays.
# Only the final's other changed registers get their cones copied. One gate
# gives "not stop_next" to both modules: with a stop cone for each module, six
# source nets ran into the channel mouth, and the router lengthened six port
# nets there by about 280 um each, past the slew limit.
r11_CONE_REGISTERS := $(R11_CHANGED_REGISTERS)
r11_CONE_UNCHANGED := $(R11_UNCHANGED_REGISTERS)
r11f_CONE_REGISTERS := u_reg_port.rdata_core_q[4:3]
r11f_CONE_UNCHANGED := u_reg_port.rdata_core_q[2:0] u_reg_port.rdata_core_q[31:5]
r11f_MASKS := clear=u_rsp_return.cnt_rsp_data[69:0] set=u_rsp_return.cnt_rsp_data[83] \
  clear=u_reenc_queue.reenc_req_data[63:0] header-flag=u_reenc_queue.reenc_req_data[64] \
  clear-if-nonzero=u_reenc_queue.reenc_req_data[95:65] set-if-nonzero=u_reenc_queue.reenc_req_data[96]
r11f_MASK_STOP_SET := u_walk_tracker.integrity_error u_leaf_path.integrity_error
r11f_MASK_NONZERO := u_reenc_queue.reenc_req_data[99:97]
r11f_MASK_UNCHANGED := u_rsp_return.cnt_rsp_data[82:70] u_reenc_queue.reenc_req_data[99:97]

ECO_FILES := flow/top/eco_stop.tcl flow/top/setup.tcl flow/spares.tcl scripts/eco_cones.py $(FLOW_LIBRARY)
# Only the patches' RTL sections enter the hash, so that a change of the
# testbench or the model in them does not redo the layout.
rtl_sections = $(shell awk '/^diff --git /{keep = ($$3 ~ /^a\/rtl\//)} keep' $(1) | sha256sum | cut -c1-16)
R11_SOURCE_HASH := $(call hash,$(TOP_RTL) constraints/icc_top.sdc tools/synth.tcl $(SIGNOFF_SDC),$(TOOL_VERSIONS) $(call rtl_sections,$(R11_PATCHES)))
R11F_SOURCE_HASH := $(call hash,$(TOP_RTL) constraints/icc_top.sdc tools/synth.tcl $(SIGNOFF_SDC),$(TOOL_VERSIONS) $(call rtl_sections,$(R11F_PATCHES)))
# The final revision's 1.0 top is built by final-flow in a make of its own.
FINAL_TOP_FINAL_HASH = $(shell cat $(FINAL_DIR)/icc_top/final.stamp 2>/dev/null)

.PHONY: r11-synth r11f-synth r11f-bank-link r11-top r11f-top \
  r11-top-eco r11-top-final r11-top-gds r11-top-views r11-top-picture r11-top-clock-report \
  r11f-top-eco r11f-top-final r11f-top-gds r11f-top-views r11f-top-picture r11f-top-clock-report

# Synthesis of the 1.1 RTL, as the 1.0 tops were synthesized
r11-synth: r11-src
	$(MAKE) --no-print-directory top-synth BUILD_DIR=$(R11_DIR) TOP_RTL="$(R11_TOP_RTL)"

r11f-synth: r11f-src
	$(MAKE) --no-print-directory top-synth BUILD_DIR=$(R11F_DIR) TOP_RTL="$(R11F_TOP_RTL)"

# The final's top takes the same 1.1 bank, as its 1.0 top took the base bank.
r11f-bank-link:
	mkdir -p $(R11F_DIR)
	ln -sfn $(abspath $(R11_BANK_DIR)) $(R11F_BANK_LINK)

# ECO stage and the stages after it, for one revision:
# $(call top_eco_rules,NAME,TOP_DIR,START_DIR,START_HASH,SOURCE_HASH,SYNTH,BANK_LINK,DELAY_PINS,ROUTE_ADJUSTMENT,DELAY_BELOW)
define top_eco_rules
$(1)_ECO_HASH := $$(call hash,$(ECO_FILES)$(if $($(1)_MASKS), scripts/eco_masks.py),$(4) $(5) $(R11_BANK_VIEWS_HASH) $(R11_ECO_SETUP_MARGIN) $(8) $(10) $(R11_DELAY_CELL) $(9) $(R11_CHANGED_REGISTERS) $(R11_NEW_REGISTERS) $(R11_UNCHANGED_REGISTERS)$(if $($(1)_MASKS), $($(1)_CONE_REGISTERS) $($(1)_CONE_UNCHANGED) $($(1)_MASKS) $($(1)_MASK_STOP_SET) $($(1)_MASK_NONZERO) $($(1)_MASK_UNCHANGED)))
$(1)_FINAL_HASH := $$(call hash,flow/top/final.tcl,$$($(1)_ECO_HASH) eco_stop)
$(1)_GDS_HASH := $$(call hash,flow/gds_merge.py,$$($(1)_FINAL_HASH) $(R11_BANK_GDS_HASH))
$(1)_VIEWS_HASH := $$(call hash,flow/top/views.tcl constraints/icc_top.sdc,$$($(1)_FINAL_HASH))
$(1)_PICTURE_HASH := $$(call hash,flow/picture.tcl,$$($(1)_FINAL_HASH))

$(1)-top: $(1)-top-gds $(1)-top-views $(1)-top-picture $(1)-top-clock-report
$(1)-top-eco: $(2)/eco_stop.stamp
$(1)-top-final: $(2)/final.stamp
$(1)-top-gds: $(2)/gds.stamp
$(1)-top-views: $(2)/views.stamp
$(1)-top-picture: $(2)/picture.stamp

# Copy the new cones into the 1.0 routed top, then place, route and repair them
$(2)/eco_stop.stamp: $$(call stale,$(2)/eco_stop.stamp,$$($(1)_ECO_HASH)) | $(6) $(3)/final.stamp $(7) $(R11_BANK_DIR)/views.stamp
	mkdir -p $(2)/reports
	$(PYTHON) scripts/eco_cones.py --netlist $(2)/icc_top.v --database $(3)/final.v \
	  $(addprefix --lef ,$(CELL_LEFS) $(R11_BANK_DIR)/icc_bank.lef) \
	  $(foreach name,$($(1)_CONE_REGISTERS),--register '$(name)') \
	  $(foreach name,$(R11_NEW_REGISTERS),--new '$(name)') \
	  $(foreach name,$($(1)_CONE_UNCHANGED),--unchanged '$(name)') \
	  --reuse-gates $(addprefix --liberty ,$(ECO_LIBERTY)) \
	  --out $(2)/$(if $($(1)_MASKS),eco_cone_edits.tcl,eco_stop_edits.tcl) > $(2)/eco_cones.log 2>&1 || { tail -20 $(2)/eco_cones.log; exit 1; }
	grep -v ': .* new gates$$$$' $(2)/eco_cones.log
	$(if $($(1)_MASKS),$(PYTHON) scripts/eco_masks.py --netlist $(2)/icc_top.v --database $(3)/final.v \
	  $(addprefix --lef ,$(CELL_LEFS) $(R11_BANK_DIR)/icc_bank.lef) $(addprefix --liberty ,$(ECO_LIBERTY)) \
	  --cones $(2)/eco_cone_edits.tcl --stop $(R11_NEW_REGISTERS) $(addprefix --stop-set ,$($(1)_MASK_STOP_SET)) \
	  $(foreach name,$($(1)_MASKS),--mask '$(name)') $(foreach name,$($(1)_MASK_NONZERO),--nonzero '$(name)') \
	  $(foreach name,$($(1)_MASK_UNCHANGED),--unchanged '$(name)') \
	  --out $(2)/eco_stop_edits.tcl > $(2)/eco_masks.log 2>&1 || { tail -20 $(2)/eco_masks.log; exit 1; })
	$(if $($(1)_MASKS),grep -v ' checked$$$$' $(2)/eco_masks.log)
	TOP_ECO_START=$(abspath $(3))/final.odb TOP_ECO_EDITS=$(abspath $(2))/eco_stop_edits.tcl \
	  TOP_ECO_SETUP_MARGIN=$(R11_ECO_SETUP_MARGIN) TOP_ECO_DELAY_PINS='$(8)' TOP_ECO_DELAY_BELOW=$(10) TOP_ECO_DELAY_CELL=$(R11_DELAY_CELL) \
	  TOP_ROUTE_ADJUSTMENT=$(9) $(call layout_session,$(2),flow/top/eco_stop.tcl,$(2)/eco_stop.log)
	grep '^eco_stop\|^spares:' $(2)/eco_stop.log
	echo $$($(1)_ECO_HASH) > $$@

$(2)/final.stamp: $$(call stale,$(2)/final.stamp,$$($(1)_FINAL_HASH)) | $(2)/eco_stop.stamp
	TOP_FINAL_FROM=eco_stop $(call layout_session,$(2),flow/top/final.tcl,$(2)/final.log)
	grep '^final:' $(2)/final.log
	echo $$($(1)_FINAL_HASH) > $$@

# GDS with the 1.1 bank's own GDS in each bank instance
$(2)/gds.stamp: $$(call stale,$(2)/gds.stamp,$$($(1)_GDS_HASH)) | $(2)/final.stamp $(R11_BANK_DIR)/gds.stamp
	$(PYTHON) flow/gds_merge.py --def $(2)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) $(R11_BANK_DIR)/icc_bank.lef --gds $(R11_BANK_DIR)/final.gds $(CELL_GDS) --allow-empty 'fakeram.*' \
	  --out $(2)/final.gds > $(2)/gds.log 2>&1 || { tail -20 $(2)/gds.log; exit 1; }
	tail -3 $(2)/gds.log
	echo $$($(1)_GDS_HASH) > $$@

# Abstract and timing views, one session a corner, from constraints without driving cells
$(2)/views.stamp: $$(call stale,$(2)/views.stamp,$$($(1)_VIEWS_HASH)) | $(2)/final.stamp
	grep -v '^set_driving_cell' constraints/icc_top.sdc > $(2)/icc_top_views.sdc
	for corner in slow typical fast; do \
	  LIBERTY_CORNERS=$$$$corner $(call layout_session,$(2),flow/top/views.tcl,$(2)/views_$$$$corner.log); \
	  grep '^views:' $(2)/views_$$$$corner.log; \
	done
	echo $$($(1)_VIEWS_HASH) > $$@

$(2)/picture.stamp: $$(call stale,$(2)/picture.stamp,$$($(1)_PICTURE_HASH)) | $(2)/final.stamp
	PICTURE_DEF=$(2)/final.def PICTURE_LEFS=$(R11_BANK_DIR)/icc_bank.lef PICTURE_PNG=$(2)/final.png PICTURE_RESOLUTION=0.3 \
	  $(call picture_session,flow/picture.tcl,$(2)/picture.log)
	echo $$($(1)_PICTURE_HASH) > $$@

# Trunk insertion and balance, top clock port to every bank clock pin (slow corner)
$(1)-top-clock-report: $(2)/final.stamp
	CLOCK_SETUP=flow/top/setup.tcl CLOCK_STAGE=final CLOCK_SINKS=macros CLOCK_LIMITS="340 20" \
	  $(call layout_session,$(2),scripts/clock_report.tcl,$(2)/clock_report.log)
	grep '^clock_report:' $(2)/clock_report.log
endef

# The base's route stage kept the routing adjustment of 0.25, which
# flow/top/setup.tcl gives, and the final's routed with 0.40. A make of its
# own that synthesizes a 1.1 top has flow.mk's top rules in the same folder,
# so these rules are left out there.
ifneq ($(TOP_DIR),$(R11_TOP_DIR))
$(eval $(call top_eco_rules,r11,$(R11_TOP_DIR),$(TOP_DIR),$(TOP_FINAL_HASH),$(R11_SOURCE_HASH),r11-synth,,$(R11_DELAY_PINS),,$(R11_DELAY_BELOW)))
endif
ifneq ($(TOP_DIR),$(R11F_TOP_DIR))
$(eval $(call top_eco_rules,r11f,$(R11F_TOP_DIR),$(FINAL_DIR)/icc_top,$(FINAL_TOP_FINAL_HASH),$(R11F_SOURCE_HASH),r11f-synth,r11f-bank-link,,$(FINAL_ROUTE_ADJUSTMENT)))
endif

include tools/equiv_top.mk
