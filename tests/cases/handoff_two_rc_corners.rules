Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 10
DensityRate 2  0 1

DensityModel 0

DensityModel 1
