# =============================================================================
# synth.tcl  Synthesis settings
# =============================================================================

set clock_period      1063.8
set abc_script        "+&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
