run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
synth-1,synthesis,-0.560,-807.9,-0.019,,,31496,209203
synth-2,synthesis,0.056,0.0,-0.018,,,24280,148753
