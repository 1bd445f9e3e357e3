# ECO 1 of rsd_part on the release 1.2 routed database: the self-test's functional elements

set eco eco1
source flow/eco/start.tcl

# Patch
# Elements 13 and 14 of u_mbist become up r0 r0 w1 r1 and down r1 r1 w0 r0 at the alternating
# background. In the release 1.2 netlist the decode has one root net for each signal that
# changes: the read strobe (not write), the inverted value, the inverted background select and
# the sweep direction in both polarities. Each root keeps its driver and hands its loads to a gate
# of spare cluster 17, which lies 25 um from the decode. The element decodes that the new gates
# read are in the netlist already: element 14 (_01128_), not element 13 (_01241_), elements 7
# and 15 (_02406_), and the inverted operation bit 0 (_01237_).
set ::eco_nets {}
set ::eco_cells {}
global_route -start_incremental
eco_net _01128_ sg13g2_nor2_1
eco_net _01241_ sg13g2_nand2_1
eco_net _01237_ sg13g2_inv_1
eco_net _02406_ sg13g2_nor2_1
eco_net _01263_ sg13g2_and2_1
eco_net net10804 sg13g2_a21oi_1
eco_net _02407_ sg13g2_o21ai_1
eco_net _02309_ sg13g2_nand2_1
eco_net _02311_ sg13g2_and2_1

# Functional elements: 13 or 14
eco_gate spare_17_inv_2_a sg13g2_inv_2 {A _01128_} eco1_not_element14
eco_gate spare_17_nand2_1_a sg13g2_nand2_1 {A _01241_ B eco1_not_element14} eco1_function_element

# Read strobe: in elements 13 and 14 a read unless the operation is 2
eco_gate spare_17_nand2_1_b sg13g2_nand2_1 {A u_mbist.operation[1] B _01237_} eco1_function_read
eco_gate spare_17_mux2_1_a sg13g2_mux2_1 {S eco1_function_element A0 _01263_ A1 eco1_function_read} eco1_read _01263_

# Value: inverted in element 14
eco_gate spare_17_xor2_1_a sg13g2_xor2_1 {A net10804 B _01128_} eco1_not_value net10804

# Background: alternating from element 7 on
eco_gate spare_17_nor2_1_a sg13g2_nor2_1 {A u_mbist.element[3] B _02406_} eco1_solid _02407_

# Direction: element 14 runs down. The upward sweep drives seven address gates over 120 um, which
# a nor2_1 alone took to 0.77 ns of slew, so the cluster's buffer drives them.
eco_gate spare_17_nor2_1_b sg13g2_nor2_1 {A _02309_ B _01128_} eco1_up_term
eco_gate spare_17_buf_2_a sg13g2_buf_2 {A eco1_up_term} eco1_up _02311_
eco_gate spare_17_inv_2_b sg13g2_inv_2 {A eco1_up_term} eco1_down _02309_

source flow/eco/finish.tcl
