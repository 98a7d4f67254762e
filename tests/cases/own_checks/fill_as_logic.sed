# The decap fill taken for logic cells
s/ DECAPx10_ASAP7_75t_L / DFFHQNx1_ASAP7_75t_L /
