run,rtl,lanes,stage reached,setup WNS (ns),TNS (ns),hold (ns),overflow,DRC,cell area (um2),record
bring-up grid,bring-up netlist,2,power grid (PDN-0179),,,,,,,power_grid_channels.rst
bring-up fences,bring-up netlist,2,global placement (GPL-0305),,,,,,,feedthrough_placement.rst
synthesis,e06976f,1,synthesis,,,,,,485954,synthesis_lanes.rst
synthesis,e06976f,2,synthesis,,,,,,578024,synthesis_lanes.rst
synthesis,e06976f,3,synthesis,,,,,,632194,synthesis_lanes.rst
spare grid,e06976f,2,floorplan (FLW-0911),,,,,,,spare_grid.rst
place,e06976f,2,detailed placement,0.350,0.000,not run,0.0986 (placement),not run,745407,place_two_lanes.rst
