# Top routing layer adjustments

# Reserve more of M2 and M3
# The first layout put 471,812 of its 961,434 um of wire on M2 and M3, where
# long nets are slow and crowd the cell pins. Taking more of their capacity
# moves long runs to M4 to M7. The 15 um channels between the SRAM stacks
# and the first column's lanes carry that column's buses to its lane pins,
# and at 0.55 and 0.45 they overflowed on M2 and M4.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.2

# Keep most of M6 and M7
# Over the back-to-back stacks of FIFOs 1 and 2, M6 is the only horizontal
# layer left to signals. With 0.2 the global router found 7 tracks where 8
# were needed in 417 places there.
set_global_routing_layer_adjustment M6-M7 0.1
