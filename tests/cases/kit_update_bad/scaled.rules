Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 3
DensityRate 1  0

DensityModel 0

Metal 1 OVER
WIDTH Table 1 entries:  0.018

Metal 1 OVER 0
DIST count 2 width 0.018
0.018 0.000102565008 1.6343748e-05 0.01689498
0.216 0 5.3921268e-05 0.01689498
END DIST

Metal 2 OVER
WIDTH Table 1 entries:  0.018

Metal 2 OVER 1
DIST count 2 width 0.018
0.018 8.125e-05 3.5853624e-05 0.0148563
0.216 0 7.3817676e-05 0.0148563
END DIST

Metal 2 OVERUNDER
WIDTH Table 1 entries:  0.018

Metal 2 OVER 1 UNDER 3
DIST count 1 width 0.018
0.018 8.54699e-05 2.657124e-05 0.0148563
END DIST

Metal 3 RESOVER
WIDTH Table 1 entries:  0.018

Metal 3 RESOVER 0
DIST count 2 width 0.018
0 0 0 0.031287
0.144 0 0.144 0.031287
END DIST

Metal 3 OVER
WIDTH Table 1 entries:  0.018

Metal 3 OVER 2
DIST count 1 width 0.018
0.018 7.776e-05 3.348e-05 0.0150000
END DIST

END DensityModel 0
