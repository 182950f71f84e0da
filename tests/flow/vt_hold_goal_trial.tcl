# ============================================================================
# vt_hold_goal_trial.tcl
# Trial settings: recovery hold goal near the routed hold
# ============================================================================

# The routed repairs leave +10.1 ps of hold at FF on the base layout. With
# the goal 0.6 ps under that, a swapped flop that moves the port budgets'
# reference register takes the port paths under the goal on the final
# budgets while the stage's own budgets still meet it, so the recovery
# stage must refuse such swaps.
set vt_hold_goal 9.5
