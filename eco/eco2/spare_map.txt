# Release 1.5 spare map: every pin that the metal fix connects on the routed release 1.4 layout.
#
# The map is written by hand from the synthesized difference of the patched RTL (specification, Release 1.5, "Spare
# map"); no tool computes it. The ECO stage (flow/eco_connect.tcl) applies it, and the equivalence of the final netlist
# with the patched RTL proves it.
#
#   use INSTANCE GROUP FUNCTION    a spare that the fix takes, its group and what it computes
#   pin INSTANCE PIN BEFORE AFTER  a pin that moves from net BEFORE to net AFTER; "-" is no net
#
# Nets named eco2_* are new. Each group's spares come from one cluster (ring: c06; revision: the tie pairs of bits 0
# and 1; observation: c20, c32, c25, c14, c38 and c27).

# ring: refused writes
# Existing nets of the ring node: _045913_, _012460_ and _045914_ are low exactly for address 0x01, 0x02 and 0x07;
# _013044_ is the old write_taken (write_execute & crossing_idle); _012438_ & _013043_ is write_execute; _045928_ is
# bit 1 of the next response word.
use spare_c06_inv0 ring "address is 0x07"
pin spare_c06_inv0 A spare_c06_low _045914_
pin spare_c06_inv0 Y - eco2_address_7
use spare_c06_nand0 ring "address is 0x01 or 0x02"
pin spare_c06_nand0 A spare_c06_low _045913_
pin spare_c06_nand0 B spare_c06_low _012460_
pin spare_c06_nand0 Y - eco2_address_1_2
use spare_c06_nor0 ring "address is not writable"
pin spare_c06_nor0 A spare_c06_low eco2_address_1_2
pin spare_c06_nor0 B spare_c06_low eco2_address_7
pin spare_c06_nor0 Y - eco2_unwritable
use spare_c06_orand0 ring "write taken: old write taken and a writable address"
pin spare_c06_orand0 A1 spare_c06_low eco2_address_1_2
pin spare_c06_orand0 A2 spare_c06_low eco2_address_7
pin spare_c06_orand0 B spare_c06_low _013044_
pin spare_c06_orand0 Y - eco2_write_taken
use spare_c06_select0 ring "opcode write to an unwritable address (AND, second pair low)"
pin spare_c06_select0 A1 spare_c06_low eco2_unwritable
pin spare_c06_select0 A2 spare_c06_low _013043_
pin spare_c06_select0 Y - eco2_write_unwritable
use spare_c06_andor0 ring "response bit 1: old bit or a refused write"
pin spare_c06_andor0 A1 spare_c06_low _012438_
pin spare_c06_andor0 A2 spare_c06_low eco2_write_unwritable
pin spare_c06_andor0 B spare_c06_low _045928_
pin spare_c06_andor0 Y - eco2_response_1
pin u_ring_node.ring_out_data[1]$_SDFF_PP0_ D _045928_ eco2_response_1
pin u_ring_node.u_payload_icg.u_cell ENA _013044_ eco2_write_taken
pin _082337_ B _013044_ eco2_write_taken
pin _081288_ C _013044_ eco2_write_taken

# revision: ID 0x7F0F0102
# Bit 0 moves from its high tie to its low tie, and bit 1 from its low tie to its high tie. The tie that a bit leaves
# keeps the open net of the tie it takes.
use u_ring_node.u_revision.g_bit[0].u_low revision "revision bit 0 low"
use u_ring_node.u_revision.g_bit[0].u_high revision "revision bit 0 open"
use u_ring_node.u_revision.g_bit[1].u_high revision "revision bit 1 high"
use u_ring_node.u_revision.g_bit[1].u_low revision "revision bit 1 open"
pin u_ring_node.u_revision.g_bit[0].u_high H _045910_ _048843_
pin u_ring_node.u_revision.g_bit[0].u_low L _048843_ _045910_
pin u_ring_node.u_revision.g_bit[1].u_low L _045921_ _048845_
pin u_ring_node.u_revision.g_bit[1].u_high H _048845_ _045921_

# observation of the SRAM clock gate enables (inserted test logic)
# The ENA nets of the macro clock gates (g_bank[i].u_sram.u_macro_gate) are _012874_, _012876_, _012878_ and
# _012880_ for banks 0 to 3 and _012873_, _012875_, _012877_ and _012879_ for banks 4 to 7.
# Each observation register takes the ungated core clock from a leaf that holds registers, the scan enable of the
# register behind it on the chain, and goes into a core chain in front of a register on the same leaf, so that the
# new chain segments hold in shift at the fast corner. The register of banks 0 and 1 sits in cluster c32, beside
# the ungated leaf of bank 3's control registers, since the only leaf near c20 clocks clock gates and comes 51 ps
# before the chain's registers there at FF. Long leaves routed high are avoided, because such a leaf rerouted on
# M2 to M4 comes later and breaks hold into its registers.
# Banks 0 and 1 have one cluster within the reach (c20), and banks 2 and 3 none, so each pair is observed through
# an exclusive OR, which passes any single fault of either enable. Bank 6 is not observed: its enable net runs
# between two abutting cells under the tightest routing of the block, and no branch of it routes with the other
# wires held.
use spare_c20_xor0 observe "enables of banks 0 and 1, exclusive OR"
pin spare_c20_xor0 A spare_c20_low _012874_
pin spare_c20_xor0 B spare_c20_low _012876_
pin spare_c20_xor0 Y - eco2_observe_01
use spare_c32_dff0 observe "observation register of banks 0 and 1"
pin spare_c32_dff0 D spare_c32_low eco2_observe_01
pin spare_c32_dff0 CLK spare_c32_low clknet_leaf_88_clk
pin spare_c32_dff0 SE spare_c32_low net4699
pin spare_c32_dff0 SI spare_c32_low _007603_
pin spare_c32_dff0 QN - eco2_chain_c32
pin u_engine.u_banks.g_bank[3].u_sram.read_done$_SDFF_PP0_ SI _007603_ eco2_chain_c32

use spare_c25_xor0 observe "enables of banks 2 and 3, exclusive OR"
pin spare_c25_xor0 A spare_c25_low _012878_
pin spare_c25_xor0 B spare_c25_low _012880_
pin spare_c25_xor0 Y - eco2_observe_23
use spare_c25_dff0 observe "observation register of banks 2 and 3"
pin spare_c25_dff0 D spare_c25_low eco2_observe_23
pin spare_c25_dff0 CLK spare_c25_low clknet_leaf_89_clk
pin spare_c25_dff0 SE spare_c25_low net4699
pin spare_c25_dff0 SI spare_c25_low _007234_
pin spare_c25_dff0 QN - eco2_chain_c25
pin u_engine.u_banks.g_bank[2].u_sram.chip_enable$_SDFF_PP0_ SI _007234_ eco2_chain_c25

use spare_c14_dff0 observe "observation register of bank 4"
pin spare_c14_dff0 D spare_c14_low _012873_
pin spare_c14_dff0 CLK spare_c14_low clknet_leaf_102_clk
pin spare_c14_dff0 SE spare_c14_low scan_enable_0_0
pin spare_c14_dff0 SI spare_c14_low net9041
pin spare_c14_dff0 QN - eco2_chain_c14
pin u_engine.u_banks.g_bank[4].u_sram.read_done$_SDFF_PP0_ SI net9041 eco2_chain_c14

use spare_c38_dff0 observe "observation register of bank 5"
pin spare_c38_dff0 D spare_c38_low _012875_
pin spare_c38_dff0 CLK spare_c38_low clknet_leaf_102_clk
pin spare_c38_dff0 SE spare_c38_low net4495
pin spare_c38_dff0 SI spare_c38_low _005080_
pin spare_c38_dff0 QN - eco2_chain_c38
pin u_engine.u_banks.read_words[112]$_DFF_P_ SI _005080_ eco2_chain_c38

use spare_c27_dff0 observe "observation register of bank 7"
pin spare_c27_dff0 D spare_c27_low _012879_
pin spare_c27_dff0 CLK spare_c27_low clknet_leaf_99_clk
pin spare_c27_dff0 SE spare_c27_low scan_enable_0_180
pin spare_c27_dff0 SI spare_c27_low net9055
pin spare_c27_dff0 QN - eco2_chain_c27
pin u_engine.u_banks.g_bank[7].u_sram.read_done$_SDFF_PP0_ SI net9055 eco2_chain_c27
