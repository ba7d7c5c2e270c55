# A quarter more capacitance and resistance on every net of a SPEF from OpenROAD
s/^\*C_UNIT 1 PF$/*C_UNIT 1.25 PF/
s/^\*R_UNIT 1 OHM$/*R_UNIT 1.25 OHM/
