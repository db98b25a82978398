# ------------------------------------------------------------------
# korcula.toml  Sign-off configuration of the korcula chip
# ------------------------------------------------------------------

include = ["signoff/korcula.limits.toml", "signoff/power/$power_run.toml"]
design = "design.json"

# ------------------------------------------------------------------ power run
# Power and static drop take their activity from one bench run, whose
# [power] table is included by name. In release 2.0 the workload's peak
# window draws more than the BIST window, so the workload is the
# default, and BIST is measured beside it with -D power_run=bist.
[vars]
power_run = "workload"
flow      = "build/flow/korcula"

[files]
synth = "$flow/synth.v"
def   = "$flow/final.def"
gds   = "$flow/final.gds"

# ------------------------------------------------------------------ goals
# Since release 2.0 the chip draws 15% less than release 1.1 in the peak
# workload window (66.3 mW), in both power windows.
[[goal]]
figure = "power_mw"
max = 56.4

# Release 2.1's design target for the clock network's power, which
# release 3.0 keeps.
[[goal]]
figure = "clock_power_mw"
max = 7.1

# Release 3.0 may not drop more than release 2.2, 0.265% on VDD in the
# workload window (run r35), the sign-off's figure.
[[goal]]
figure = "ir_drop_pct"
max = 0.265

# ------------------------------------------------------------------ decks
# The kit's extra rules take over an hour on this die; the release bars
# leave them out for a design of this size as well.
[decks]
extra_rules = false

# ------------------------------------------------------------------ corners
# The pad cells' Liberty joins the kit's standard cells at each corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------ views
# The layout is made with the flow platform's views, which add the pad
# ring's cells and bond pads to the kit's standard cells.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# ------------------------------------------------------------------ macros
# The project's own models add the planted fault of the BIST runs.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

# ------------------------------------------------------------------ pads
# The output pads' Liberty limits (about 2 pF) lie below the board's
# 10 pF, which their delay tables still cover.
[[timing.macro_pin]]
name = ["u_pad_sym_clk/pad", "u_pad_sym_data_*/pad", "u_pad_sym_valid/pad", "u_pad_sym_seg/pad",
        "u_pad_sym_field/pad", "u_pad_ring_dout/pad", "u_pad_status/pad"]
reason = "the board load of the specification exceeds the output pads' Liberty capacitance limit"

# ------------------------------------------------------------------ drivers
# The board drives every input pad; the specification names no driver,
# so the SDC models it with the kit's strongest buffer of drive 8.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_8"

# ------------------------------------------------------------------ modes
[[mode]]
name = "func"
sdc = ["constraints/korcula_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/korcula_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/korcula_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/korcula_capture.sdc"]

# ------------------------------------------------------------------ scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["sym_data[0]", "sym_data[1]", "sym_data[2]", "sym_data[3]"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and the chain outputs are muxed onto sym_data[3:0] by scan_en"

# ------------------------------------------------------------------ crossings
# In test mode the reset synchronizers are bypassed, so that the tester
# drives rst_n and ring_rst_n straight into the registers.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["ring_rst_n", "rst_n"]
reason = "test-mode reset bypass: the tester applies rst_n and ring_rst_n directly, with the clocks stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.control_toggle_q", "u_core.u_ring.request_q", "u_core.u_ring.request_seen_q",
        "u_core.u_smp_if.core_ready_q", "u_core.u_smp_if.loss_toggle_q",
        "u_core.u_smp_if.u_fifo.rd_gray_q", "u_core.u_smp_if.u_fifo.wr_gray_q"]
reason = "toggles of the ring's update and status handshakes and of the loss count, the sample port's ready level, and the FIFO's Gray pointers, each through a sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
to = ["u_core.u_ring.u_cfg_reset_sync.stage1_q"]
reason = "ring_rst_n resets the core's copies of the control fields synchronously, through a sync_bit"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_core.u_ring_rst.stage1_q", "u_core.u_ring_rst.stage2_q"]
reason = "the ring's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_core_rst.stage1_q", "u_core.u_core_rst.stage2_q", "u_core.u_smp_rst.stage1_q",
      "u_core.u_smp_rst.stage2_q", "u_core.u_sym_rst.stage1_q", "u_core.u_sym_rst.stage2_q"]
reason = "the reset synchronizers of the core, sample and divided-clock domains"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.status_hold_q"]
to = ["u_core.u_ring.status_q"]
reason = "held status, changed by the core only at a request toggle and loaded by the ring when the acknowledge of that toggle arrives, both sides of the handshake under the ring's reset"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.flags_q", "u_core.u_ring.fields_q"]
to = ["u_core.u_ring.cfg_flags_q", "u_core.u_ring.cfg_fields_q"]
reason = "held control fields, loaded by the core when the synchronized control toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_smp_if.u_fifo.g_entry[*].entry_q"]
reason = "FIFO words, read when the synchronized write pointer shows them full"
