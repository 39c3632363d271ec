# Layout tool hooks for the stages after placement, sourced by
# flow/corners.tcl when LAYOUT_HOOKS names this file

namespace eval hook {
  # Own options of the layout tool's commands
  # The tree builder spends skew on timing unless -max_skew bounds it, and
  # takes its slew aim at the registers from -max_slew.
  proc options {command} {
    switch $command {
      clock_tree_synthesis {
        return [list -max_skew $::clock_skew_limit -max_slew $::clock_slew_limit]
      }
    }
    return {}
  }
}
