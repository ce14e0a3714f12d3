# The 1 GHz grade: the tile's functional constraints with the core clock
# at 1.000 ns. The spine's port budgets stay 60% of the period outside the tile.
set ::pcf_grade_core_period 1000.0
source [file join [file dirname [info script]] pcf_tile.func.sdc]
