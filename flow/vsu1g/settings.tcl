# Flow settings of the 1.0 GHz grade vsu1g

# Take every setting of the revisions, so that the outline, the macros, the pins and the power grid stand where they
# stand in the revisions, and change only those below
source flow/settings.tcl

# The core is frozen. The grade's netlist, synthesized at 1.0 ns, has about 2% more cell area than the base's at
# 1.111 ns and fills 47% of the core at the start, so it is allowed up to 50% there, where the revisions keep to 46%.
set core_utilization 0.50

# Global routing. With the revisions' reserve of 15%, timing repair after the first global route left the grade one
# track over on three M6 edges at the clock trunk's branch point, at (59.3, 95.8) to (61.6, 98.0) um, where the router
# still found free tracks. A reserve of 12% routes it without overflow, and detailed routing then leaves no violation.
set routing_adjustment 0.12
