run,rtl,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow_edges,drc,cell_area_um2,cells,record
grid-m8-wide,341f2d4,floorplan (failed),,,,,,,,power_grid.rst
grid-m8-narrow,341f2d4,floorplan (failed),,,,,,,,power_grid.rst
grid-m9-third,341f2d4,floorplan,,,,,,,,power_grid.rst
first-place,341f2d4,detailed placement,33.5,0.0,23.2,0,,5479,36454,first_placement.rst
