Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 2
DensityRate 1  0

DensityModel 0

Metal 1 OVER
WIDTH Table 1 entries:  0.02

Metal 1 OVER 0
DIST count 3 width 0.02
0.02 1e-04 2e-05 0.01
0.04 5e-05 2.5e-05 0.01
END DIST

END DensityModel 0
