# Bad input of the IR hand case: M9 at twice the resistance of the
# project's settings, which the comparison with the hand figure must catch
set_layer_rc -layer M9 -resistance [expr {2 * $m9_resistance}]
