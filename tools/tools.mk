# synthesis: the script takes the level, the netlist to write and the sources
SYNTH = gatesyn tools/synth.tcl

# place and route, with the stage script last
PNR = laypnr
PNR_OPTIONS = -exit -no_splash

# simulation and equivalence
SIM = poppy sim
EQUIV = python3 tools/equiv.py
