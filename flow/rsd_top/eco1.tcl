# ECO 1 of rsd_top on the release 1.2 routed database: the revision byte of ID

set eco eco1
source flow/eco/start.tcl

# Patch
# ID reads 0x52534402: bit 0 of the local read data becomes core_ready & paddr[2] and bit 1
# becomes !paddr[2]. In the release 1.2 netlist the bridge loads bit 0 through an o21ai whose
# inputs give core_ready | !paddr[2] (_05304_), and bit 1 has no local term, since it was 0. Both
# come from spare cluster 20, 80 um from the bridge. The loading condition is _05303_ (idle,
# with a local or core access that may start) with the hold term net6177 low.
set ::eco_nets {}
set ::eco_cells {}
global_route -start_incremental
eco_net net778 sg13g2_buf_1
eco_net u_apb_bridge.u_ready_sync.stage2 sg13g2_sdfrbpq_2
eco_net _05303_ sg13g2_nor3_1
eco_net _05298_ sg13g2_inv_1
eco_net net6177 sg13g2_inv_1
eco_net _05304_ sg13g2_o21ai_1
eco_net _05315_ sg13g2_a22oi_1
eco_net _05316_ sg13g2_inv_1

# Bit 0: core_ready where paddr[2] is 1, else 0, on both OR inputs of the bridge's o21ai
eco_gate spare_20_mux2_1_a sg13g2_mux2_1 {S net778 A1 u_apb_bridge.u_ready_sync.stage2} eco1_local_bit0
eco_move_pin _11125_ A1 eco1_local_bit0
eco_move_pin _11125_ A2 eco1_local_bit0

# Bit 1: paddr[2] low on a local load, ORed into the register's next state
eco_gate spare_20_nand2_1_a sg13g2_nand2_1 {A _05303_ B _05298_} eco1_not_local_bit1
eco_gate spare_20_nor2_1_a sg13g2_nor2_1 {A eco1_not_local_bit1 B net6177} eco1_load_bit1
eco_gate spare_20_inv_2_a sg13g2_inv_2 {A eco1_load_bit1} eco1_not_load_bit1
eco_gate spare_20_nand2_1_b sg13g2_nand2_1 {A _05315_ B eco1_not_load_bit1} eco1_next_bit1 _05316_

source flow/eco/finish.tcl
