# Global routing resources

# The global router counts no Metal5 capacity over an SRAM while Metal5 is its top layer, because no via could
# leave Metal5 there. It is given TopMetal1 too, at no capacity, so that the feedthrough and the line-buffer
# buses can cross the SRAMs on Metal5 as planned. Detailed routing stops at MAX_ROUTING_LAYER (Metal5).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0

# Metal2 carries most cell pins and the SRAM pins, so it gets the largest reserve; the upper layers are mostly free.
# At 0.65 on Metal2 and 0.15 on Metal4, the edge columns, where 147 feedthrough registers, their ties and
# buffers stand within 370 um of their pins, ran out of vertical tracks and global routing kept 3 to 9
# overflowed edges over the SRAMs beside them. At 0.5 and 0.1, with the clock branches of the columns and the
# repair and hold buffers of the global-route step, the incremental route after timing repair kept 2, on a
# tie net of an east-column register that it had sent 470 um round the column. Region adjustments can only
# take capacity away, and over the SRAMs they wrapped round (GRT-0114), so the layers give up less everywhere.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15
