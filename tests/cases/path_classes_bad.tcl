# ============================================================
# path_classes_bad.tcl  Class list naming a unit the design lacks
# ============================================================

# The credit engine under a name that no instance carries, as a class list
# left behind by a renamed unit would hold it
set path_classes [lmap rule $path_classes {string map {u_credit. u_credit_engine.} $rule}]
