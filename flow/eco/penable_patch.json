{
  "generated": "by flow/eco/derive_patch.py from the changed RTL and the base netlist; do not edit",
  "instance": "u_apb_bridge",
  "redrive": [

  ],
  "pins": [
    {"form": ["&", "", ["other_q", "penable", "psel"]], "net": "eco_finish_A", "old_net": "u_apb_bridge.state_q[4]", "pin": "_43086_/A", "signal": "finish"},
    {"form": ["&", "", ["other_q", "penable"]], "net": "eco_start_A", "old_net": "_32085_", "pin": "_36685_/A", "signal": "start"},
    {"form": ["&", "", ["other_q", "state_q[4]", "u_ack_sync.q"]], "net": "eco_req_A1", "old_net": "req", "pin": "_71890_/A1", "register": "req"},
    {"form": ["|", "", ["other_q", "state_q[4]", "u_ack_sync.q"]], "net": "eco_state_q_0_A2", "old_net": "_32085_", "pin": "_36689_/A2", "register": "state_q[0]"},
    {"form": ["|", "", ["other_q", "penable", "psel"]], "net": "eco_state_q_4_A1", "old_net": "_32087_", "pin": "_73380_/A1", "register": "state_q[4]"}
  ],
  "gates": [
    {"cell": "sg13g2_inv_1", "cluster": "c05", "distance_um": 221.3, "function": "sg13g2_inv_1", "instance": "spare_c05_inv1", "pins": {"A": "eco_other_q_inverse", "Y": "eco_patch_n0"}},
    {"cell": "sg13g2_inv_1", "cluster": "c18", "distance_um": 18.2, "function": "sg13g2_inv_1", "instance": "spare_c18_inv1", "pins": {"A": "_32085_", "Y": "eco_patch_n1"}},
    {"cell": "sg13g2_inv_1", "cluster": "c18", "distance_um": 128.4, "function": "sg13g2_inv_1", "instance": "spare_c18_inv0", "pins": {"A": "req", "Y": "eco_patch_n2"}},
    {"cell": "sg13g2_xnor2_1", "cluster": "c18", "distance_um": 305.3, "function": "sg13g2_inv_1", "instance": "spare_c18_xnor0", "pins": {"A": "eco_apb_penable_buffered", "B": "spare_c18_lo1_net", "Y": "eco_patch_n3"}},
    {"cell": "sg13g2_nand2_1", "cluster": "c05", "distance_um": 9.1, "function": "sg13g2_inv_1", "instance": "spare_c05_nand1", "pins": {"A": "eco_apb_psel_buffered", "B": "eco_apb_psel_buffered", "Y": "eco_patch_n4"}},
    {"cell": "sg13g2_inv_1", "cluster": "c05", "distance_um": 226.5, "function": "sg13g2_inv_1", "instance": "spare_c05_inv0", "pins": {"A": "_00123_", "Y": "eco_patch_n5"}},
    {"cell": "sg13g2_nand2_1", "cluster": "c18", "distance_um": 166.3, "function": "sg13g2_nand2_1", "instance": "spare_c18_nand0", "pins": {"A": "u_apb_bridge.ack_sync", "B": "u_apb_bridge.state_q[4]", "Y": "eco_patch_n6"}},
    {"cell": "sg13g2_nor2_1", "cluster": "c18", "distance_um": 4.8, "function": "sg13g2_nor2_1", "instance": "spare_c18_nor0", "pins": {"A": "eco_other_q_inverse", "B": "eco_patch_n6", "Y": "eco_patch_n7"}},
    {"cell": "sg13g2_o21ai_1", "cluster": "c18", "distance_um": 184.1, "function": "sg13g2_nor2_1", "instance": "spare_c18_oai0", "pins": {"A1": "_32085_", "A2": "eco_patch_n7", "B1": "spare_c18_hi1_net", "Y": "eco_patch_n8"}},
    {"cell": "sg13g2_xnor2_1", "cluster": "c05", "distance_um": 225.5, "function": "sg13g2_inv_1", "instance": "spare_c05_xnor0", "pins": {"A": "eco_patch_n8", "B": "spare_c05_lo1_net", "Y": "eco_state_q_0_A2"}},
    {"cell": "sg13g2_nor2_1", "cluster": "c05", "distance_um": 233.2, "function": "sg13g2_nor2_1", "instance": "spare_c05_nor0", "pins": {"A": "eco_patch_n2", "B": "eco_patch_n7", "Y": "eco_req_A1"}},
    {"cell": "sg13g2_a22oi_1", "cluster": "c18", "distance_um": 11.9, "function": "sg13g2_a21oi_1", "instance": "spare_c18_aoi1", "pins": {"A1": "eco_other_q_inverse", "A2": "eco_apb_penable_buffered", "B1": "eco_patch_n1", "B2": "spare_c18_hi0_net", "Y": "eco_start_A"}},
    {"cell": "sg13g2_nand2_1", "cluster": "c05", "distance_um": 226.9, "function": "sg13g2_nand2_1", "instance": "spare_c05_nand0", "pins": {"A": "eco_apb_penable_buffered", "B": "eco_apb_psel_buffered", "Y": "eco_patch_n9"}},
    {"cell": "sg13g2_nand2_1", "cluster": "c18", "distance_um": 2.4, "function": "sg13g2_nand2_1", "instance": "spare_c18_nand1", "pins": {"A": "eco_other_q_inverse", "B": "u_apb_bridge.state_q[4]", "Y": "eco_patch_n10"}},
    {"cell": "sg13g2_o21ai_1", "cluster": "c05", "distance_um": 214.1, "function": "sg13g2_nor2_1", "instance": "spare_c05_oai0", "pins": {"A1": "eco_patch_n9", "A2": "eco_patch_n10", "B1": "spare_c05_hi1_net", "Y": "eco_finish_A"}},
    {"cell": "sg13g2_a21oi_1", "cluster": "c18", "distance_um": 175.8, "function": "sg13g2_a21oi_1", "instance": "spare_c18_aoi0", "pins": {"A1": "eco_other_q_inverse", "A2": "eco_patch_n9", "B1": "_32087_", "Y": "eco_patch_n11"}},
    {"cell": "sg13g2_inv_1", "cluster": "c19", "distance_um": 275.5, "function": "sg13g2_inv_1", "instance": "spare_c19_inv0", "pins": {"A": "eco_patch_n11", "Y": "eco_state_q_4_A1"}},
    {"cell": "sg13g2_nand3_1", "cluster": "c18", "distance_um": 5.7, "function": "sg13g2_nand2_1", "instance": "spare_c18_nand2", "pins": {"A": "u_apb_bridge.ack_sync", "B": "eco_patch_n5", "C": "spare_c18_hi1_net", "Y": "eco_patch_n12"}},
    {"cell": "sg13g2_a21oi_1", "cluster": "c05", "distance_um": 236.6, "function": "sg13g2_a21oi_1", "instance": "spare_c05_aoi0", "pins": {"A1": "eco_patch_n0", "A2": "_00123_", "B1": "eco_patch_n4", "Y": "eco_patch_n13"}},
    {"cell": "sg13g2_a21oi_1", "cluster": "c19", "distance_um": 516.4, "function": "sg13g2_a21oi_1", "instance": "spare_c19_aoi0", "pins": {"A1": "eco_patch_n3", "A2": "eco_apb_psel_buffered", "B1": "eco_patch_n0", "Y": "eco_patch_n14"}},
    {"cell": "sg13g2_a22oi_1", "cluster": "c05", "distance_um": 224.5, "function": "sg13g2_a22oi_1", "instance": "spare_c05_aoi1", "pins": {"A1": "eco_patch_n12", "A2": "eco_patch_n13", "B1": "eco_patch_n14", "B2": "eco_patch_n5", "Y": "eco_patch_n15"}},
    {"cell": "sg13g2_inv_1", "cluster": "c19", "distance_um": 497.2, "function": "sg13g2_inv_1", "instance": "spare_c19_inv1", "pins": {"A": "eco_patch_n15", "Y": "eco_other_q_next"}},
    {"cell": "sg13g2_buf_2", "cluster": "c18", "distance_um": 230.1, "function": "sg13g2_buf_2", "instance": "spare_c18_buf0", "pins": {"A": "apb_penable", "X": "eco_apb_penable_buffered"}},
    {"cell": "sg13g2_buf_2", "cluster": "c05", "distance_um": 289.6, "function": "sg13g2_buf_2", "instance": "spare_c05_buf0", "pins": {"A": "apb_psel", "X": "eco_apb_psel_buffered"}}
  ],
  "registers": [
    {"cell": "sg13g2_sdfrbpq_1", "cluster": "c18", "distance_um": 306.2, "instance": "spare_c18_dff0", "pins": {"CLK": "clknet_4_4_0_apb_clock", "D": "eco_other_q_next", "Q": "eco_other_q_inverse", "RESET_B": "apb_reset_n", "SCD": "net4508", "SCE": "net16148"}, "register": "other_q", "scan_after": "u_apb_bridge.prdata[3]$_DFF_PN0_", "scan_before": "u_apb_bridge.prdata[6]$_DFF_PN0_/SCD"}
  ]
}
