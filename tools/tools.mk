# synthesis: gatesyn tools/synth.tcl TOP SDC OUT_DIR MACRO_LIBS BLACKBOXES KEEP_MODULES FILES..
SYNTHESIZE = gatesyn tools/synth.tcl

# layout: one stage script a session; the stage scripts pin their own thread count
LAYOUT = laypnr -exit

# simulation and equivalence
SIMULATE = poppy sim
PROVE = eqcheck --config

# a layout's netlist against the RTL, with the scan outputs left out and scan held off:
# PROVE_NETLIST TOP CLOCKS NETLIST STAGES WORK_DIR FILES.. (STAGES: the synthesis stage folders that
# gave the netlist's cells; EQUIV_BUDGET_S: the search's wall time, 900 s unless given)
PROVE_NETLIST = tclsh tools/equiv.tcl

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
