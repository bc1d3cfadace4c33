# Flow settings of the 1.0 GHz grade vsu1g
#
# The grade keeps the released floorplan: every setting of the revisions holds, and only those below change. The
# outline, the macros, the pins and the power grid come from the same settings, so they stand where they stand in the
# revisions.
source flow/settings.tcl

# The core is frozen. Synthesis at 1.0 ns gives about 6% more cell area than at 1.111 ns, so the grade's netlist is
# allowed up to 50% of the core at the start, where the revisions keep to 46%.
set core_utilization 0.50

# Global routing. With the revisions' reserve of 15%, timing repair after the first global route left the grade one
# track over on three M6 edges at the clock trunk's branch point, at (59.3, 95.8) to (61.6, 98.0) um, where the router
# still found free tracks. A reserve of 12% routes it without overflow, and detailed routing then leaves no violation.
set routing_adjustment 0.12
