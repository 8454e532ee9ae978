# Synthesis: the flow's own Yosys script (SCRIPTS_DIR/synth.tcl), run with every register kept as the RTL writes it.
#
# Run r9 left 692 of 6,309 registers unmatched in the sign-off's comparison of the final netlist with the RTL:
# the state machine pass had re-encoded state registers (u_align.step) and opt_merge had joined registers with equal
# inputs (hash_context bits of the tracker). Every call of the synth pass therefore runs without the state machine
# passes (-nofsm), and before it every register cell is marked keep, which opt_merge and opt_clean respect, so that
# no register is merged with another or dropped.

proc synth {args} {
  yosys proc
  yosys setattr -set keep 1 {t:$*dff*} {t:$_*DFF*}
  yosys synth -nofsm {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
