# Flow settings of the 1.0 GHz grade vsu1g
#
# The grade keeps the released floorplan: every setting of the revisions holds, and only those below change. The
# outline, the macros, the pins and the power grid come from the same settings, so they stand where they stand in the
# revisions.
source flow/settings.tcl

# The core is frozen. Synthesis at 1.0 ns gives about 6% more cell area than at 1.111 ns, so the grade's netlist is
# allowed up to 50% of the core at the start, where the revisions keep to 46%.
set core_utilization 0.50
