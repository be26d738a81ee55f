# tools of this project; every rule that names one stands in this folder

SIM := poppy
SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIGNOFF := signoff
