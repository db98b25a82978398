# ------------------------------------------------------------------
# korcula_pnr_hooks.tcl  laypnr settings of the layout stages
# ------------------------------------------------------------------
#
# Sourced by flow/korcula_setup.tcl when the make include names it, so
# that the layout scripts keep to OpenROAD's commands and options.

# Options of laypnr's own, by command.
proc tool_options {command} {
  switch -- $command {
    clock_tree_synthesis {
      # The tree builder spends skew on timing unless it is bounded, and it
      # keeps about 0.29 ns of the bound back for routing (CTS-0911): a
      # bound below that gives up balance altogether.
      return {-max_skew 0.35}
    }
    repair_timing_hold {
      # Ends that already meet the margin get no padding.
      return {-hold_missed_only}
    }
    detailed_route {
      # Without a limit the router keeps restarting on the last few
      # markers at the SRAM pin edges.
      return {-droute_time_limit 300}
    }
    default {
      return {}
    }
  }
}

# Settings kept in the database, given after each stage is loaded.
proc stage_settings {} {
  # The repair's cures against switching neighbours answer no limit of
  # the specification and fill the rows with buffers.
  set_signoff_parts -noise_cures 0
}
