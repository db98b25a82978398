# ------------------------------------------------------------------
# korcula_clock_targets.tcl  Clock-tree targets of the layout
# ------------------------------------------------------------------

# Skew is the spread of a clock's arrival at its register and SRAM clock
# pins, at the slow corner after routing, from the hand-off parasitics
# and without derates. Gate and divider clock pins are not sinks. The
# tree stage builds to these figures and check_clock_tree.tcl reads them.
set clock_targets {
  core_skew_ns          0.25
  sram_offset_ns        0.10
  sym_skew_ns           0.25
  ring_skew_ns          0.25
  sample_spread_ns      0.100
  sym_offset_ns         0.30
  test_domains_ns       0.30
}

# Skew spent on purpose. An SRAM holds its inputs about 0.3 ns after its
# clock edge at the fast corner, against 0.13 ns for a flop's output to
# change, so each SRAM's clock pin is planned this far ahead of the core
# registers' mean, which gives the hold to the register-to-SRAM paths
# instead of delay cells on some 800 inputs. The core skew counts each
# SRAM pin at its arrival plus this offset, and sram_offset above bounds
# the SRAMs' mean against the plan.
set planned_skew {
  sram_early_ns         0.45
}

# Hold at the fast corner in every mode, and the repair's margin. The
# margin is the target plus 20 ps. The sign-off reads hold at the SRAM
# pins about 10 ps below the router, whose extraction gives slower edges,
# on which the SRAMs' hold time falls, and the new wires of the last
# stage take a few more. The tree stage repairs to the margin, and the
# later stages mend only the ends that routing takes below it.
set hold_targets {
  hold_fast_ns          0.05
  hold_margin_ns        0.07
}

# Hold buffers over all stages, by cause.
set hold_buffer_targets {
  ports                 100
  skew                  300
  padding               200
  total                 600
}
