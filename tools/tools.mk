# Commands of the synthesis, router and equivalence tools

# Synthesis: script, output folder, constraints, sources
SYNTHESIS = gatesyn tools/synth.tcl

# Synthesis for measurement: output folder, constraints, build kind, sources
SYNTHESIS_MEASURE = gatesyn tools/synth_measure.tcl

# Router: runs one OpenROAD Tcl script and exits
ROUTER = laypnr -exit

# Equivalence: the job writer, then the check in the job's folder
EQUIVALENCE_JOB = python3 tools/eqcheck_job.py
EQUIVALENCE = eqcheck --config job.yaml

# Simulator: four-state, compiles and runs at once; takes a file list, the top and plusargs
SIMULATOR = poppy sim

# Simulator for netlists: the kit's cell models without their timing blocks
SIMULATOR_NETLIST = poppy sim -nospecify
