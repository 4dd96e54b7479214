// Top of the hand-off read test: 4 bfw_engine copies, one an orientation, with a top register on
// every port that the timing views time. Written by make_top.py from the hand-off set; do not edit by hand.
module bfw_top (
    input clk,
    input pclk,
    input c0_apb_paddr_2_in,
    input c0_apb_paddr_3_in,
    input c0_apb_paddr_4_in,
    input c0_apb_paddr_5_in,
    input c0_apb_paddr_6_in,
    input c0_apb_paddr_7_in,
    input c0_apb_paddr_8_in,
    input c0_apb_paddr_9_in,
    input c0_apb_paddr_10_in,
    input c0_apb_paddr_11_in,
    input c0_apb_penable_in,
    output c0_apb_prdata_0_out,
    output c0_apb_prdata_1_out,
    output c0_apb_prdata_2_out,
    output c0_apb_prdata_3_out,
    output c0_apb_prdata_4_out,
    output c0_apb_prdata_5_out,
    output c0_apb_prdata_6_out,
    output c0_apb_prdata_7_out,
    output c0_apb_prdata_8_out,
    output c0_apb_prdata_9_out,
    output c0_apb_prdata_10_out,
    output c0_apb_prdata_11_out,
    output c0_apb_prdata_12_out,
    output c0_apb_prdata_13_out,
    output c0_apb_prdata_14_out,
    output c0_apb_prdata_15_out,
    output c0_apb_prdata_16_out,
    output c0_apb_prdata_17_out,
    output c0_apb_prdata_18_out,
    output c0_apb_prdata_19_out,
    output c0_apb_prdata_20_out,
    output c0_apb_prdata_21_out,
    output c0_apb_prdata_22_out,
    output c0_apb_prdata_23_out,
    output c0_apb_prdata_24_out,
    output c0_apb_prdata_25_out,
    output c0_apb_prdata_26_out,
    output c0_apb_prdata_27_out,
    output c0_apb_prdata_28_out,
    output c0_apb_prdata_29_out,
    output c0_apb_prdata_30_out,
    output c0_apb_prdata_31_out,
    output c0_apb_pready_out,
    input c0_apb_psel_in,
    output c0_apb_pslverr_out,
    input c0_apb_pwdata_0_in,
    input c0_apb_pwdata_1_in,
    input c0_apb_pwdata_4_in,
    input c0_apb_pwdata_5_in,
    input c0_apb_pwdata_6_in,
    input c0_apb_pwdata_8_in,
    input c0_apb_pwdata_9_in,
    input c0_apb_pwdata_10_in,
    input c0_apb_pwdata_11_in,
    input c0_apb_pwdata_12_in,
    input c0_apb_pwdata_13_in,
    input c0_apb_pwrite_in,
    input c0_presetn_in,
    output c0_rpt_tdata_0_out,
    output c0_rpt_tdata_1_out,
    output c0_rpt_tdata_2_out,
    output c0_rpt_tdata_3_out,
    output c0_rpt_tdata_4_out,
    output c0_rpt_tdata_5_out,
    output c0_rpt_tdata_6_out,
    output c0_rpt_tdata_7_out,
    output c0_rpt_tdata_8_out,
    output c0_rpt_tdata_9_out,
    output c0_rpt_tdata_10_out,
    output c0_rpt_tdata_11_out,
    output c0_rpt_tdata_12_out,
    output c0_rpt_tdata_13_out,
    output c0_rpt_tdata_14_out,
    output c0_rpt_tdata_15_out,
    output c0_rpt_tdata_16_out,
    output c0_rpt_tdata_17_out,
    output c0_rpt_tdata_18_out,
    output c0_rpt_tdata_19_out,
    output c0_rpt_tdata_20_out,
    output c0_rpt_tdata_21_out,
    output c0_rpt_tdata_22_out,
    output c0_rpt_tdata_23_out,
    output c0_rpt_tdata_24_out,
    output c0_rpt_tdata_25_out,
    output c0_rpt_tdata_26_out,
    output c0_rpt_tdata_27_out,
    output c0_rpt_tdata_28_out,
    output c0_rpt_tdata_29_out,
    output c0_rpt_tdata_30_out,
    output c0_rpt_tdata_31_out,
    output c0_rpt_tdata_32_out,
    output c0_rpt_tdata_33_out,
    output c0_rpt_tdata_34_out,
    output c0_rpt_tdata_35_out,
    output c0_rpt_tdata_36_out,
    output c0_rpt_tdata_37_out,
    output c0_rpt_tdata_38_out,
    output c0_rpt_tdata_39_out,
    output c0_rpt_tdata_40_out,
    output c0_rpt_tdata_41_out,
    output c0_rpt_tdata_42_out,
    output c0_rpt_tdata_43_out,
    output c0_rpt_tdata_44_out,
    output c0_rpt_tdata_45_out,
    output c0_rpt_tdata_46_out,
    output c0_rpt_tdata_47_out,
    output c0_rpt_tdata_48_out,
    output c0_rpt_tdata_49_out,
    output c0_rpt_tdata_50_out,
    output c0_rpt_tdata_51_out,
    output c0_rpt_tdata_52_out,
    output c0_rpt_tdata_53_out,
    output c0_rpt_tdata_54_out,
    output c0_rpt_tdata_55_out,
    output c0_rpt_tdata_56_out,
    output c0_rpt_tdata_57_out,
    output c0_rpt_tdata_58_out,
    output c0_rpt_tdata_59_out,
    output c0_rpt_tdata_60_out,
    output c0_rpt_tdata_61_out,
    output c0_rpt_tdata_62_out,
    output c0_rpt_tdata_63_out,
    output c0_rpt_tlast_out,
    input c0_rpt_tready_in,
    output c0_rpt_tvalid_out,
    input c0_rst_n_in,
    input c0_scan_in_0_in,
    input c0_scan_in_1_in,
    input c0_scan_in_2_in,
    input c0_scan_in_3_in,
    input c0_scan_in_4_in,
    input c0_scan_in_5_in,
    input c0_scan_in_6_in,
    input c0_scan_in_7_in,
    output c0_scan_out_0_out,
    output c0_scan_out_1_out,
    output c0_scan_out_2_out,
    output c0_scan_out_3_out,
    output c0_scan_out_4_out,
    output c0_scan_out_5_out,
    output c0_scan_out_6_out,
    output c0_scan_out_7_out,
    input c0_srs_tdata_0_in,
    input c0_srs_tdata_1_in,
    input c0_srs_tdata_2_in,
    input c0_srs_tdata_3_in,
    input c0_srs_tdata_4_in,
    input c0_srs_tdata_5_in,
    input c0_srs_tdata_6_in,
    input c0_srs_tdata_7_in,
    input c0_srs_tdata_8_in,
    input c0_srs_tdata_9_in,
    input c0_srs_tdata_10_in,
    input c0_srs_tdata_11_in,
    input c0_srs_tdata_12_in,
    input c0_srs_tdata_13_in,
    input c0_srs_tdata_14_in,
    input c0_srs_tdata_15_in,
    input c0_srs_tdata_16_in,
    input c0_srs_tdata_17_in,
    input c0_srs_tdata_18_in,
    input c0_srs_tdata_19_in,
    input c0_srs_tdata_20_in,
    input c0_srs_tdata_21_in,
    input c0_srs_tdata_22_in,
    input c0_srs_tdata_23_in,
    input c0_srs_tdata_24_in,
    input c0_srs_tdata_25_in,
    input c0_srs_tdata_26_in,
    input c0_srs_tdata_27_in,
    input c0_srs_tdata_28_in,
    input c0_srs_tdata_29_in,
    input c0_srs_tdata_30_in,
    input c0_srs_tdata_31_in,
    input c0_srs_tdata_32_in,
    input c0_srs_tdata_33_in,
    input c0_srs_tdata_34_in,
    input c0_srs_tdata_35_in,
    input c0_srs_tdata_36_in,
    input c0_srs_tdata_37_in,
    input c0_srs_tdata_38_in,
    input c0_srs_tdata_39_in,
    input c0_srs_tdata_40_in,
    input c0_srs_tdata_41_in,
    input c0_srs_tdata_42_in,
    input c0_srs_tdata_43_in,
    input c0_srs_tdata_44_in,
    input c0_srs_tdata_45_in,
    input c0_srs_tdata_46_in,
    input c0_srs_tdata_47_in,
    input c0_srs_tdata_48_in,
    input c0_srs_tdata_49_in,
    input c0_srs_tdata_50_in,
    input c0_srs_tdata_51_in,
    input c0_srs_tdata_52_in,
    input c0_srs_tdata_53_in,
    input c0_srs_tdata_54_in,
    input c0_srs_tdata_55_in,
    input c0_srs_tdata_56_in,
    input c0_srs_tdata_57_in,
    input c0_srs_tdata_58_in,
    input c0_srs_tdata_59_in,
    input c0_srs_tdata_60_in,
    input c0_srs_tdata_61_in,
    input c0_srs_tdata_62_in,
    input c0_srs_tdata_63_in,
    input c0_srs_tdata_64_in,
    input c0_srs_tdata_65_in,
    input c0_srs_tdata_66_in,
    input c0_srs_tdata_67_in,
    input c0_srs_tdata_68_in,
    input c0_srs_tdata_69_in,
    input c0_srs_tdata_70_in,
    input c0_srs_tdata_71_in,
    input c0_srs_tdata_72_in,
    input c0_srs_tdata_73_in,
    input c0_srs_tdata_74_in,
    input c0_srs_tdata_75_in,
    input c0_srs_tdata_76_in,
    input c0_srs_tdata_77_in,
    input c0_srs_tdata_78_in,
    input c0_srs_tdata_79_in,
    input c0_srs_tdata_80_in,
    input c0_srs_tdata_81_in,
    input c0_srs_tdata_82_in,
    input c0_srs_tdata_83_in,
    input c0_srs_tdata_84_in,
    input c0_srs_tdata_85_in,
    input c0_srs_tdata_86_in,
    input c0_srs_tdata_87_in,
    input c0_srs_tdata_88_in,
    input c0_srs_tdata_89_in,
    input c0_srs_tdata_90_in,
    input c0_srs_tdata_91_in,
    input c0_srs_tdata_92_in,
    input c0_srs_tdata_93_in,
    input c0_srs_tdata_94_in,
    input c0_srs_tdata_95_in,
    input c0_srs_tdata_96_in,
    input c0_srs_tdata_97_in,
    input c0_srs_tdata_98_in,
    input c0_srs_tdata_99_in,
    input c0_srs_tdata_100_in,
    input c0_srs_tdata_101_in,
    input c0_srs_tdata_102_in,
    input c0_srs_tdata_103_in,
    input c0_srs_tdata_104_in,
    input c0_srs_tdata_105_in,
    input c0_srs_tdata_106_in,
    input c0_srs_tdata_107_in,
    input c0_srs_tdata_108_in,
    input c0_srs_tdata_109_in,
    input c0_srs_tdata_110_in,
    input c0_srs_tdata_111_in,
    input c0_srs_tdata_112_in,
    input c0_srs_tdata_113_in,
    input c0_srs_tdata_114_in,
    input c0_srs_tdata_115_in,
    input c0_srs_tdata_116_in,
    input c0_srs_tdata_117_in,
    input c0_srs_tdata_118_in,
    input c0_srs_tdata_119_in,
    input c0_srs_tdata_120_in,
    input c0_srs_tdata_121_in,
    input c0_srs_tdata_122_in,
    input c0_srs_tdata_123_in,
    input c0_srs_tdata_124_in,
    input c0_srs_tdata_125_in,
    input c0_srs_tdata_126_in,
    input c0_srs_tdata_127_in,
    input c0_srs_tlast_in,
    output c0_srs_tready_out,
    input c0_srs_tvalid_in,
    input c1_apb_paddr_2_in,
    input c1_apb_paddr_3_in,
    input c1_apb_paddr_4_in,
    input c1_apb_paddr_5_in,
    input c1_apb_paddr_6_in,
    input c1_apb_paddr_7_in,
    input c1_apb_paddr_8_in,
    input c1_apb_paddr_9_in,
    input c1_apb_paddr_10_in,
    input c1_apb_paddr_11_in,
    input c1_apb_penable_in,
    output c1_apb_prdata_0_out,
    output c1_apb_prdata_1_out,
    output c1_apb_prdata_2_out,
    output c1_apb_prdata_3_out,
    output c1_apb_prdata_4_out,
    output c1_apb_prdata_5_out,
    output c1_apb_prdata_6_out,
    output c1_apb_prdata_7_out,
    output c1_apb_prdata_8_out,
    output c1_apb_prdata_9_out,
    output c1_apb_prdata_10_out,
    output c1_apb_prdata_11_out,
    output c1_apb_prdata_12_out,
    output c1_apb_prdata_13_out,
    output c1_apb_prdata_14_out,
    output c1_apb_prdata_15_out,
    output c1_apb_prdata_16_out,
    output c1_apb_prdata_17_out,
    output c1_apb_prdata_18_out,
    output c1_apb_prdata_19_out,
    output c1_apb_prdata_20_out,
    output c1_apb_prdata_21_out,
    output c1_apb_prdata_22_out,
    output c1_apb_prdata_23_out,
    output c1_apb_prdata_24_out,
    output c1_apb_prdata_25_out,
    output c1_apb_prdata_26_out,
    output c1_apb_prdata_27_out,
    output c1_apb_prdata_28_out,
    output c1_apb_prdata_29_out,
    output c1_apb_prdata_30_out,
    output c1_apb_prdata_31_out,
    output c1_apb_pready_out,
    input c1_apb_psel_in,
    output c1_apb_pslverr_out,
    input c1_apb_pwdata_0_in,
    input c1_apb_pwdata_1_in,
    input c1_apb_pwdata_4_in,
    input c1_apb_pwdata_5_in,
    input c1_apb_pwdata_6_in,
    input c1_apb_pwdata_8_in,
    input c1_apb_pwdata_9_in,
    input c1_apb_pwdata_10_in,
    input c1_apb_pwdata_11_in,
    input c1_apb_pwdata_12_in,
    input c1_apb_pwdata_13_in,
    input c1_apb_pwrite_in,
    input c1_presetn_in,
    output c1_rpt_tdata_0_out,
    output c1_rpt_tdata_1_out,
    output c1_rpt_tdata_2_out,
    output c1_rpt_tdata_3_out,
    output c1_rpt_tdata_4_out,
    output c1_rpt_tdata_5_out,
    output c1_rpt_tdata_6_out,
    output c1_rpt_tdata_7_out,
    output c1_rpt_tdata_8_out,
    output c1_rpt_tdata_9_out,
    output c1_rpt_tdata_10_out,
    output c1_rpt_tdata_11_out,
    output c1_rpt_tdata_12_out,
    output c1_rpt_tdata_13_out,
    output c1_rpt_tdata_14_out,
    output c1_rpt_tdata_15_out,
    output c1_rpt_tdata_16_out,
    output c1_rpt_tdata_17_out,
    output c1_rpt_tdata_18_out,
    output c1_rpt_tdata_19_out,
    output c1_rpt_tdata_20_out,
    output c1_rpt_tdata_21_out,
    output c1_rpt_tdata_22_out,
    output c1_rpt_tdata_23_out,
    output c1_rpt_tdata_24_out,
    output c1_rpt_tdata_25_out,
    output c1_rpt_tdata_26_out,
    output c1_rpt_tdata_27_out,
    output c1_rpt_tdata_28_out,
    output c1_rpt_tdata_29_out,
    output c1_rpt_tdata_30_out,
    output c1_rpt_tdata_31_out,
    output c1_rpt_tdata_32_out,
    output c1_rpt_tdata_33_out,
    output c1_rpt_tdata_34_out,
    output c1_rpt_tdata_35_out,
    output c1_rpt_tdata_36_out,
    output c1_rpt_tdata_37_out,
    output c1_rpt_tdata_38_out,
    output c1_rpt_tdata_39_out,
    output c1_rpt_tdata_40_out,
    output c1_rpt_tdata_41_out,
    output c1_rpt_tdata_42_out,
    output c1_rpt_tdata_43_out,
    output c1_rpt_tdata_44_out,
    output c1_rpt_tdata_45_out,
    output c1_rpt_tdata_46_out,
    output c1_rpt_tdata_47_out,
    output c1_rpt_tdata_48_out,
    output c1_rpt_tdata_49_out,
    output c1_rpt_tdata_50_out,
    output c1_rpt_tdata_51_out,
    output c1_rpt_tdata_52_out,
    output c1_rpt_tdata_53_out,
    output c1_rpt_tdata_54_out,
    output c1_rpt_tdata_55_out,
    output c1_rpt_tdata_56_out,
    output c1_rpt_tdata_57_out,
    output c1_rpt_tdata_58_out,
    output c1_rpt_tdata_59_out,
    output c1_rpt_tdata_60_out,
    output c1_rpt_tdata_61_out,
    output c1_rpt_tdata_62_out,
    output c1_rpt_tdata_63_out,
    output c1_rpt_tlast_out,
    input c1_rpt_tready_in,
    output c1_rpt_tvalid_out,
    input c1_rst_n_in,
    input c1_scan_in_0_in,
    input c1_scan_in_1_in,
    input c1_scan_in_2_in,
    input c1_scan_in_3_in,
    input c1_scan_in_4_in,
    input c1_scan_in_5_in,
    input c1_scan_in_6_in,
    input c1_scan_in_7_in,
    output c1_scan_out_0_out,
    output c1_scan_out_1_out,
    output c1_scan_out_2_out,
    output c1_scan_out_3_out,
    output c1_scan_out_4_out,
    output c1_scan_out_5_out,
    output c1_scan_out_6_out,
    output c1_scan_out_7_out,
    input c1_srs_tdata_0_in,
    input c1_srs_tdata_1_in,
    input c1_srs_tdata_2_in,
    input c1_srs_tdata_3_in,
    input c1_srs_tdata_4_in,
    input c1_srs_tdata_5_in,
    input c1_srs_tdata_6_in,
    input c1_srs_tdata_7_in,
    input c1_srs_tdata_8_in,
    input c1_srs_tdata_9_in,
    input c1_srs_tdata_10_in,
    input c1_srs_tdata_11_in,
    input c1_srs_tdata_12_in,
    input c1_srs_tdata_13_in,
    input c1_srs_tdata_14_in,
    input c1_srs_tdata_15_in,
    input c1_srs_tdata_16_in,
    input c1_srs_tdata_17_in,
    input c1_srs_tdata_18_in,
    input c1_srs_tdata_19_in,
    input c1_srs_tdata_20_in,
    input c1_srs_tdata_21_in,
    input c1_srs_tdata_22_in,
    input c1_srs_tdata_23_in,
    input c1_srs_tdata_24_in,
    input c1_srs_tdata_25_in,
    input c1_srs_tdata_26_in,
    input c1_srs_tdata_27_in,
    input c1_srs_tdata_28_in,
    input c1_srs_tdata_29_in,
    input c1_srs_tdata_30_in,
    input c1_srs_tdata_31_in,
    input c1_srs_tdata_32_in,
    input c1_srs_tdata_33_in,
    input c1_srs_tdata_34_in,
    input c1_srs_tdata_35_in,
    input c1_srs_tdata_36_in,
    input c1_srs_tdata_37_in,
    input c1_srs_tdata_38_in,
    input c1_srs_tdata_39_in,
    input c1_srs_tdata_40_in,
    input c1_srs_tdata_41_in,
    input c1_srs_tdata_42_in,
    input c1_srs_tdata_43_in,
    input c1_srs_tdata_44_in,
    input c1_srs_tdata_45_in,
    input c1_srs_tdata_46_in,
    input c1_srs_tdata_47_in,
    input c1_srs_tdata_48_in,
    input c1_srs_tdata_49_in,
    input c1_srs_tdata_50_in,
    input c1_srs_tdata_51_in,
    input c1_srs_tdata_52_in,
    input c1_srs_tdata_53_in,
    input c1_srs_tdata_54_in,
    input c1_srs_tdata_55_in,
    input c1_srs_tdata_56_in,
    input c1_srs_tdata_57_in,
    input c1_srs_tdata_58_in,
    input c1_srs_tdata_59_in,
    input c1_srs_tdata_60_in,
    input c1_srs_tdata_61_in,
    input c1_srs_tdata_62_in,
    input c1_srs_tdata_63_in,
    input c1_srs_tdata_64_in,
    input c1_srs_tdata_65_in,
    input c1_srs_tdata_66_in,
    input c1_srs_tdata_67_in,
    input c1_srs_tdata_68_in,
    input c1_srs_tdata_69_in,
    input c1_srs_tdata_70_in,
    input c1_srs_tdata_71_in,
    input c1_srs_tdata_72_in,
    input c1_srs_tdata_73_in,
    input c1_srs_tdata_74_in,
    input c1_srs_tdata_75_in,
    input c1_srs_tdata_76_in,
    input c1_srs_tdata_77_in,
    input c1_srs_tdata_78_in,
    input c1_srs_tdata_79_in,
    input c1_srs_tdata_80_in,
    input c1_srs_tdata_81_in,
    input c1_srs_tdata_82_in,
    input c1_srs_tdata_83_in,
    input c1_srs_tdata_84_in,
    input c1_srs_tdata_85_in,
    input c1_srs_tdata_86_in,
    input c1_srs_tdata_87_in,
    input c1_srs_tdata_88_in,
    input c1_srs_tdata_89_in,
    input c1_srs_tdata_90_in,
    input c1_srs_tdata_91_in,
    input c1_srs_tdata_92_in,
    input c1_srs_tdata_93_in,
    input c1_srs_tdata_94_in,
    input c1_srs_tdata_95_in,
    input c1_srs_tdata_96_in,
    input c1_srs_tdata_97_in,
    input c1_srs_tdata_98_in,
    input c1_srs_tdata_99_in,
    input c1_srs_tdata_100_in,
    input c1_srs_tdata_101_in,
    input c1_srs_tdata_102_in,
    input c1_srs_tdata_103_in,
    input c1_srs_tdata_104_in,
    input c1_srs_tdata_105_in,
    input c1_srs_tdata_106_in,
    input c1_srs_tdata_107_in,
    input c1_srs_tdata_108_in,
    input c1_srs_tdata_109_in,
    input c1_srs_tdata_110_in,
    input c1_srs_tdata_111_in,
    input c1_srs_tdata_112_in,
    input c1_srs_tdata_113_in,
    input c1_srs_tdata_114_in,
    input c1_srs_tdata_115_in,
    input c1_srs_tdata_116_in,
    input c1_srs_tdata_117_in,
    input c1_srs_tdata_118_in,
    input c1_srs_tdata_119_in,
    input c1_srs_tdata_120_in,
    input c1_srs_tdata_121_in,
    input c1_srs_tdata_122_in,
    input c1_srs_tdata_123_in,
    input c1_srs_tdata_124_in,
    input c1_srs_tdata_125_in,
    input c1_srs_tdata_126_in,
    input c1_srs_tdata_127_in,
    input c1_srs_tlast_in,
    output c1_srs_tready_out,
    input c1_srs_tvalid_in,
    input c2_apb_paddr_2_in,
    input c2_apb_paddr_3_in,
    input c2_apb_paddr_4_in,
    input c2_apb_paddr_5_in,
    input c2_apb_paddr_6_in,
    input c2_apb_paddr_7_in,
    input c2_apb_paddr_8_in,
    input c2_apb_paddr_9_in,
    input c2_apb_paddr_10_in,
    input c2_apb_paddr_11_in,
    input c2_apb_penable_in,
    output c2_apb_prdata_0_out,
    output c2_apb_prdata_1_out,
    output c2_apb_prdata_2_out,
    output c2_apb_prdata_3_out,
    output c2_apb_prdata_4_out,
    output c2_apb_prdata_5_out,
    output c2_apb_prdata_6_out,
    output c2_apb_prdata_7_out,
    output c2_apb_prdata_8_out,
    output c2_apb_prdata_9_out,
    output c2_apb_prdata_10_out,
    output c2_apb_prdata_11_out,
    output c2_apb_prdata_12_out,
    output c2_apb_prdata_13_out,
    output c2_apb_prdata_14_out,
    output c2_apb_prdata_15_out,
    output c2_apb_prdata_16_out,
    output c2_apb_prdata_17_out,
    output c2_apb_prdata_18_out,
    output c2_apb_prdata_19_out,
    output c2_apb_prdata_20_out,
    output c2_apb_prdata_21_out,
    output c2_apb_prdata_22_out,
    output c2_apb_prdata_23_out,
    output c2_apb_prdata_24_out,
    output c2_apb_prdata_25_out,
    output c2_apb_prdata_26_out,
    output c2_apb_prdata_27_out,
    output c2_apb_prdata_28_out,
    output c2_apb_prdata_29_out,
    output c2_apb_prdata_30_out,
    output c2_apb_prdata_31_out,
    output c2_apb_pready_out,
    input c2_apb_psel_in,
    output c2_apb_pslverr_out,
    input c2_apb_pwdata_0_in,
    input c2_apb_pwdata_1_in,
    input c2_apb_pwdata_4_in,
    input c2_apb_pwdata_5_in,
    input c2_apb_pwdata_6_in,
    input c2_apb_pwdata_8_in,
    input c2_apb_pwdata_9_in,
    input c2_apb_pwdata_10_in,
    input c2_apb_pwdata_11_in,
    input c2_apb_pwdata_12_in,
    input c2_apb_pwdata_13_in,
    input c2_apb_pwrite_in,
    input c2_presetn_in,
    output c2_rpt_tdata_0_out,
    output c2_rpt_tdata_1_out,
    output c2_rpt_tdata_2_out,
    output c2_rpt_tdata_3_out,
    output c2_rpt_tdata_4_out,
    output c2_rpt_tdata_5_out,
    output c2_rpt_tdata_6_out,
    output c2_rpt_tdata_7_out,
    output c2_rpt_tdata_8_out,
    output c2_rpt_tdata_9_out,
    output c2_rpt_tdata_10_out,
    output c2_rpt_tdata_11_out,
    output c2_rpt_tdata_12_out,
    output c2_rpt_tdata_13_out,
    output c2_rpt_tdata_14_out,
    output c2_rpt_tdata_15_out,
    output c2_rpt_tdata_16_out,
    output c2_rpt_tdata_17_out,
    output c2_rpt_tdata_18_out,
    output c2_rpt_tdata_19_out,
    output c2_rpt_tdata_20_out,
    output c2_rpt_tdata_21_out,
    output c2_rpt_tdata_22_out,
    output c2_rpt_tdata_23_out,
    output c2_rpt_tdata_24_out,
    output c2_rpt_tdata_25_out,
    output c2_rpt_tdata_26_out,
    output c2_rpt_tdata_27_out,
    output c2_rpt_tdata_28_out,
    output c2_rpt_tdata_29_out,
    output c2_rpt_tdata_30_out,
    output c2_rpt_tdata_31_out,
    output c2_rpt_tdata_32_out,
    output c2_rpt_tdata_33_out,
    output c2_rpt_tdata_34_out,
    output c2_rpt_tdata_35_out,
    output c2_rpt_tdata_36_out,
    output c2_rpt_tdata_37_out,
    output c2_rpt_tdata_38_out,
    output c2_rpt_tdata_39_out,
    output c2_rpt_tdata_40_out,
    output c2_rpt_tdata_41_out,
    output c2_rpt_tdata_42_out,
    output c2_rpt_tdata_43_out,
    output c2_rpt_tdata_44_out,
    output c2_rpt_tdata_45_out,
    output c2_rpt_tdata_46_out,
    output c2_rpt_tdata_47_out,
    output c2_rpt_tdata_48_out,
    output c2_rpt_tdata_49_out,
    output c2_rpt_tdata_50_out,
    output c2_rpt_tdata_51_out,
    output c2_rpt_tdata_52_out,
    output c2_rpt_tdata_53_out,
    output c2_rpt_tdata_54_out,
    output c2_rpt_tdata_55_out,
    output c2_rpt_tdata_56_out,
    output c2_rpt_tdata_57_out,
    output c2_rpt_tdata_58_out,
    output c2_rpt_tdata_59_out,
    output c2_rpt_tdata_60_out,
    output c2_rpt_tdata_61_out,
    output c2_rpt_tdata_62_out,
    output c2_rpt_tdata_63_out,
    output c2_rpt_tlast_out,
    input c2_rpt_tready_in,
    output c2_rpt_tvalid_out,
    input c2_rst_n_in,
    input c2_scan_in_0_in,
    input c2_scan_in_1_in,
    input c2_scan_in_2_in,
    input c2_scan_in_3_in,
    input c2_scan_in_4_in,
    input c2_scan_in_5_in,
    input c2_scan_in_6_in,
    input c2_scan_in_7_in,
    output c2_scan_out_0_out,
    output c2_scan_out_1_out,
    output c2_scan_out_2_out,
    output c2_scan_out_3_out,
    output c2_scan_out_4_out,
    output c2_scan_out_5_out,
    output c2_scan_out_6_out,
    output c2_scan_out_7_out,
    input c2_srs_tdata_0_in,
    input c2_srs_tdata_1_in,
    input c2_srs_tdata_2_in,
    input c2_srs_tdata_3_in,
    input c2_srs_tdata_4_in,
    input c2_srs_tdata_5_in,
    input c2_srs_tdata_6_in,
    input c2_srs_tdata_7_in,
    input c2_srs_tdata_8_in,
    input c2_srs_tdata_9_in,
    input c2_srs_tdata_10_in,
    input c2_srs_tdata_11_in,
    input c2_srs_tdata_12_in,
    input c2_srs_tdata_13_in,
    input c2_srs_tdata_14_in,
    input c2_srs_tdata_15_in,
    input c2_srs_tdata_16_in,
    input c2_srs_tdata_17_in,
    input c2_srs_tdata_18_in,
    input c2_srs_tdata_19_in,
    input c2_srs_tdata_20_in,
    input c2_srs_tdata_21_in,
    input c2_srs_tdata_22_in,
    input c2_srs_tdata_23_in,
    input c2_srs_tdata_24_in,
    input c2_srs_tdata_25_in,
    input c2_srs_tdata_26_in,
    input c2_srs_tdata_27_in,
    input c2_srs_tdata_28_in,
    input c2_srs_tdata_29_in,
    input c2_srs_tdata_30_in,
    input c2_srs_tdata_31_in,
    input c2_srs_tdata_32_in,
    input c2_srs_tdata_33_in,
    input c2_srs_tdata_34_in,
    input c2_srs_tdata_35_in,
    input c2_srs_tdata_36_in,
    input c2_srs_tdata_37_in,
    input c2_srs_tdata_38_in,
    input c2_srs_tdata_39_in,
    input c2_srs_tdata_40_in,
    input c2_srs_tdata_41_in,
    input c2_srs_tdata_42_in,
    input c2_srs_tdata_43_in,
    input c2_srs_tdata_44_in,
    input c2_srs_tdata_45_in,
    input c2_srs_tdata_46_in,
    input c2_srs_tdata_47_in,
    input c2_srs_tdata_48_in,
    input c2_srs_tdata_49_in,
    input c2_srs_tdata_50_in,
    input c2_srs_tdata_51_in,
    input c2_srs_tdata_52_in,
    input c2_srs_tdata_53_in,
    input c2_srs_tdata_54_in,
    input c2_srs_tdata_55_in,
    input c2_srs_tdata_56_in,
    input c2_srs_tdata_57_in,
    input c2_srs_tdata_58_in,
    input c2_srs_tdata_59_in,
    input c2_srs_tdata_60_in,
    input c2_srs_tdata_61_in,
    input c2_srs_tdata_62_in,
    input c2_srs_tdata_63_in,
    input c2_srs_tdata_64_in,
    input c2_srs_tdata_65_in,
    input c2_srs_tdata_66_in,
    input c2_srs_tdata_67_in,
    input c2_srs_tdata_68_in,
    input c2_srs_tdata_69_in,
    input c2_srs_tdata_70_in,
    input c2_srs_tdata_71_in,
    input c2_srs_tdata_72_in,
    input c2_srs_tdata_73_in,
    input c2_srs_tdata_74_in,
    input c2_srs_tdata_75_in,
    input c2_srs_tdata_76_in,
    input c2_srs_tdata_77_in,
    input c2_srs_tdata_78_in,
    input c2_srs_tdata_79_in,
    input c2_srs_tdata_80_in,
    input c2_srs_tdata_81_in,
    input c2_srs_tdata_82_in,
    input c2_srs_tdata_83_in,
    input c2_srs_tdata_84_in,
    input c2_srs_tdata_85_in,
    input c2_srs_tdata_86_in,
    input c2_srs_tdata_87_in,
    input c2_srs_tdata_88_in,
    input c2_srs_tdata_89_in,
    input c2_srs_tdata_90_in,
    input c2_srs_tdata_91_in,
    input c2_srs_tdata_92_in,
    input c2_srs_tdata_93_in,
    input c2_srs_tdata_94_in,
    input c2_srs_tdata_95_in,
    input c2_srs_tdata_96_in,
    input c2_srs_tdata_97_in,
    input c2_srs_tdata_98_in,
    input c2_srs_tdata_99_in,
    input c2_srs_tdata_100_in,
    input c2_srs_tdata_101_in,
    input c2_srs_tdata_102_in,
    input c2_srs_tdata_103_in,
    input c2_srs_tdata_104_in,
    input c2_srs_tdata_105_in,
    input c2_srs_tdata_106_in,
    input c2_srs_tdata_107_in,
    input c2_srs_tdata_108_in,
    input c2_srs_tdata_109_in,
    input c2_srs_tdata_110_in,
    input c2_srs_tdata_111_in,
    input c2_srs_tdata_112_in,
    input c2_srs_tdata_113_in,
    input c2_srs_tdata_114_in,
    input c2_srs_tdata_115_in,
    input c2_srs_tdata_116_in,
    input c2_srs_tdata_117_in,
    input c2_srs_tdata_118_in,
    input c2_srs_tdata_119_in,
    input c2_srs_tdata_120_in,
    input c2_srs_tdata_121_in,
    input c2_srs_tdata_122_in,
    input c2_srs_tdata_123_in,
    input c2_srs_tdata_124_in,
    input c2_srs_tdata_125_in,
    input c2_srs_tdata_126_in,
    input c2_srs_tdata_127_in,
    input c2_srs_tlast_in,
    output c2_srs_tready_out,
    input c2_srs_tvalid_in,
    input c3_apb_paddr_2_in,
    input c3_apb_paddr_3_in,
    input c3_apb_paddr_4_in,
    input c3_apb_paddr_5_in,
    input c3_apb_paddr_6_in,
    input c3_apb_paddr_7_in,
    input c3_apb_paddr_8_in,
    input c3_apb_paddr_9_in,
    input c3_apb_paddr_10_in,
    input c3_apb_paddr_11_in,
    input c3_apb_penable_in,
    output c3_apb_prdata_0_out,
    output c3_apb_prdata_1_out,
    output c3_apb_prdata_2_out,
    output c3_apb_prdata_3_out,
    output c3_apb_prdata_4_out,
    output c3_apb_prdata_5_out,
    output c3_apb_prdata_6_out,
    output c3_apb_prdata_7_out,
    output c3_apb_prdata_8_out,
    output c3_apb_prdata_9_out,
    output c3_apb_prdata_10_out,
    output c3_apb_prdata_11_out,
    output c3_apb_prdata_12_out,
    output c3_apb_prdata_13_out,
    output c3_apb_prdata_14_out,
    output c3_apb_prdata_15_out,
    output c3_apb_prdata_16_out,
    output c3_apb_prdata_17_out,
    output c3_apb_prdata_18_out,
    output c3_apb_prdata_19_out,
    output c3_apb_prdata_20_out,
    output c3_apb_prdata_21_out,
    output c3_apb_prdata_22_out,
    output c3_apb_prdata_23_out,
    output c3_apb_prdata_24_out,
    output c3_apb_prdata_25_out,
    output c3_apb_prdata_26_out,
    output c3_apb_prdata_27_out,
    output c3_apb_prdata_28_out,
    output c3_apb_prdata_29_out,
    output c3_apb_prdata_30_out,
    output c3_apb_prdata_31_out,
    output c3_apb_pready_out,
    input c3_apb_psel_in,
    output c3_apb_pslverr_out,
    input c3_apb_pwdata_0_in,
    input c3_apb_pwdata_1_in,
    input c3_apb_pwdata_4_in,
    input c3_apb_pwdata_5_in,
    input c3_apb_pwdata_6_in,
    input c3_apb_pwdata_8_in,
    input c3_apb_pwdata_9_in,
    input c3_apb_pwdata_10_in,
    input c3_apb_pwdata_11_in,
    input c3_apb_pwdata_12_in,
    input c3_apb_pwdata_13_in,
    input c3_apb_pwrite_in,
    input c3_presetn_in,
    output c3_rpt_tdata_0_out,
    output c3_rpt_tdata_1_out,
    output c3_rpt_tdata_2_out,
    output c3_rpt_tdata_3_out,
    output c3_rpt_tdata_4_out,
    output c3_rpt_tdata_5_out,
    output c3_rpt_tdata_6_out,
    output c3_rpt_tdata_7_out,
    output c3_rpt_tdata_8_out,
    output c3_rpt_tdata_9_out,
    output c3_rpt_tdata_10_out,
    output c3_rpt_tdata_11_out,
    output c3_rpt_tdata_12_out,
    output c3_rpt_tdata_13_out,
    output c3_rpt_tdata_14_out,
    output c3_rpt_tdata_15_out,
    output c3_rpt_tdata_16_out,
    output c3_rpt_tdata_17_out,
    output c3_rpt_tdata_18_out,
    output c3_rpt_tdata_19_out,
    output c3_rpt_tdata_20_out,
    output c3_rpt_tdata_21_out,
    output c3_rpt_tdata_22_out,
    output c3_rpt_tdata_23_out,
    output c3_rpt_tdata_24_out,
    output c3_rpt_tdata_25_out,
    output c3_rpt_tdata_26_out,
    output c3_rpt_tdata_27_out,
    output c3_rpt_tdata_28_out,
    output c3_rpt_tdata_29_out,
    output c3_rpt_tdata_30_out,
    output c3_rpt_tdata_31_out,
    output c3_rpt_tdata_32_out,
    output c3_rpt_tdata_33_out,
    output c3_rpt_tdata_34_out,
    output c3_rpt_tdata_35_out,
    output c3_rpt_tdata_36_out,
    output c3_rpt_tdata_37_out,
    output c3_rpt_tdata_38_out,
    output c3_rpt_tdata_39_out,
    output c3_rpt_tdata_40_out,
    output c3_rpt_tdata_41_out,
    output c3_rpt_tdata_42_out,
    output c3_rpt_tdata_43_out,
    output c3_rpt_tdata_44_out,
    output c3_rpt_tdata_45_out,
    output c3_rpt_tdata_46_out,
    output c3_rpt_tdata_47_out,
    output c3_rpt_tdata_48_out,
    output c3_rpt_tdata_49_out,
    output c3_rpt_tdata_50_out,
    output c3_rpt_tdata_51_out,
    output c3_rpt_tdata_52_out,
    output c3_rpt_tdata_53_out,
    output c3_rpt_tdata_54_out,
    output c3_rpt_tdata_55_out,
    output c3_rpt_tdata_56_out,
    output c3_rpt_tdata_57_out,
    output c3_rpt_tdata_58_out,
    output c3_rpt_tdata_59_out,
    output c3_rpt_tdata_60_out,
    output c3_rpt_tdata_61_out,
    output c3_rpt_tdata_62_out,
    output c3_rpt_tdata_63_out,
    output c3_rpt_tlast_out,
    input c3_rpt_tready_in,
    output c3_rpt_tvalid_out,
    input c3_rst_n_in,
    input c3_scan_in_0_in,
    input c3_scan_in_1_in,
    input c3_scan_in_2_in,
    input c3_scan_in_3_in,
    input c3_scan_in_4_in,
    input c3_scan_in_5_in,
    input c3_scan_in_6_in,
    input c3_scan_in_7_in,
    output c3_scan_out_0_out,
    output c3_scan_out_1_out,
    output c3_scan_out_2_out,
    output c3_scan_out_3_out,
    output c3_scan_out_4_out,
    output c3_scan_out_5_out,
    output c3_scan_out_6_out,
    output c3_scan_out_7_out,
    input c3_srs_tdata_0_in,
    input c3_srs_tdata_1_in,
    input c3_srs_tdata_2_in,
    input c3_srs_tdata_3_in,
    input c3_srs_tdata_4_in,
    input c3_srs_tdata_5_in,
    input c3_srs_tdata_6_in,
    input c3_srs_tdata_7_in,
    input c3_srs_tdata_8_in,
    input c3_srs_tdata_9_in,
    input c3_srs_tdata_10_in,
    input c3_srs_tdata_11_in,
    input c3_srs_tdata_12_in,
    input c3_srs_tdata_13_in,
    input c3_srs_tdata_14_in,
    input c3_srs_tdata_15_in,
    input c3_srs_tdata_16_in,
    input c3_srs_tdata_17_in,
    input c3_srs_tdata_18_in,
    input c3_srs_tdata_19_in,
    input c3_srs_tdata_20_in,
    input c3_srs_tdata_21_in,
    input c3_srs_tdata_22_in,
    input c3_srs_tdata_23_in,
    input c3_srs_tdata_24_in,
    input c3_srs_tdata_25_in,
    input c3_srs_tdata_26_in,
    input c3_srs_tdata_27_in,
    input c3_srs_tdata_28_in,
    input c3_srs_tdata_29_in,
    input c3_srs_tdata_30_in,
    input c3_srs_tdata_31_in,
    input c3_srs_tdata_32_in,
    input c3_srs_tdata_33_in,
    input c3_srs_tdata_34_in,
    input c3_srs_tdata_35_in,
    input c3_srs_tdata_36_in,
    input c3_srs_tdata_37_in,
    input c3_srs_tdata_38_in,
    input c3_srs_tdata_39_in,
    input c3_srs_tdata_40_in,
    input c3_srs_tdata_41_in,
    input c3_srs_tdata_42_in,
    input c3_srs_tdata_43_in,
    input c3_srs_tdata_44_in,
    input c3_srs_tdata_45_in,
    input c3_srs_tdata_46_in,
    input c3_srs_tdata_47_in,
    input c3_srs_tdata_48_in,
    input c3_srs_tdata_49_in,
    input c3_srs_tdata_50_in,
    input c3_srs_tdata_51_in,
    input c3_srs_tdata_52_in,
    input c3_srs_tdata_53_in,
    input c3_srs_tdata_54_in,
    input c3_srs_tdata_55_in,
    input c3_srs_tdata_56_in,
    input c3_srs_tdata_57_in,
    input c3_srs_tdata_58_in,
    input c3_srs_tdata_59_in,
    input c3_srs_tdata_60_in,
    input c3_srs_tdata_61_in,
    input c3_srs_tdata_62_in,
    input c3_srs_tdata_63_in,
    input c3_srs_tdata_64_in,
    input c3_srs_tdata_65_in,
    input c3_srs_tdata_66_in,
    input c3_srs_tdata_67_in,
    input c3_srs_tdata_68_in,
    input c3_srs_tdata_69_in,
    input c3_srs_tdata_70_in,
    input c3_srs_tdata_71_in,
    input c3_srs_tdata_72_in,
    input c3_srs_tdata_73_in,
    input c3_srs_tdata_74_in,
    input c3_srs_tdata_75_in,
    input c3_srs_tdata_76_in,
    input c3_srs_tdata_77_in,
    input c3_srs_tdata_78_in,
    input c3_srs_tdata_79_in,
    input c3_srs_tdata_80_in,
    input c3_srs_tdata_81_in,
    input c3_srs_tdata_82_in,
    input c3_srs_tdata_83_in,
    input c3_srs_tdata_84_in,
    input c3_srs_tdata_85_in,
    input c3_srs_tdata_86_in,
    input c3_srs_tdata_87_in,
    input c3_srs_tdata_88_in,
    input c3_srs_tdata_89_in,
    input c3_srs_tdata_90_in,
    input c3_srs_tdata_91_in,
    input c3_srs_tdata_92_in,
    input c3_srs_tdata_93_in,
    input c3_srs_tdata_94_in,
    input c3_srs_tdata_95_in,
    input c3_srs_tdata_96_in,
    input c3_srs_tdata_97_in,
    input c3_srs_tdata_98_in,
    input c3_srs_tdata_99_in,
    input c3_srs_tdata_100_in,
    input c3_srs_tdata_101_in,
    input c3_srs_tdata_102_in,
    input c3_srs_tdata_103_in,
    input c3_srs_tdata_104_in,
    input c3_srs_tdata_105_in,
    input c3_srs_tdata_106_in,
    input c3_srs_tdata_107_in,
    input c3_srs_tdata_108_in,
    input c3_srs_tdata_109_in,
    input c3_srs_tdata_110_in,
    input c3_srs_tdata_111_in,
    input c3_srs_tdata_112_in,
    input c3_srs_tdata_113_in,
    input c3_srs_tdata_114_in,
    input c3_srs_tdata_115_in,
    input c3_srs_tdata_116_in,
    input c3_srs_tdata_117_in,
    input c3_srs_tdata_118_in,
    input c3_srs_tdata_119_in,
    input c3_srs_tdata_120_in,
    input c3_srs_tdata_121_in,
    input c3_srs_tdata_122_in,
    input c3_srs_tdata_123_in,
    input c3_srs_tdata_124_in,
    input c3_srs_tdata_125_in,
    input c3_srs_tdata_126_in,
    input c3_srs_tdata_127_in,
    input c3_srs_tlast_in,
    output c3_srs_tready_out,
    input c3_srs_tvalid_in
);

  // COPY 0
  wire [11:0] c0_apb_paddr;
  wire c0_apb_penable;
  wire [31:0] c0_apb_prdata;
  wire c0_apb_pready;
  wire c0_apb_psel;
  wire c0_apb_pslverr;
  wire [31:0] c0_apb_pwdata;
  wire c0_apb_pwrite;
  wire c0_presetn;
  wire [63:0] c0_rpt_tdata;
  wire c0_rpt_tlast;
  wire c0_rpt_tready;
  wire c0_rpt_tvalid;
  wire c0_rst_n;
  wire c0_scan_en;
  wire [7:0] c0_scan_in;
  wire c0_scan_mode;
  wire [7:0] c0_scan_out;
  wire [127:0] c0_srs_tdata;
  wire c0_srs_tlast;
  wire c0_srs_tready;
  wire c0_srs_tvalid;

  DFFHQNx1_ASAP7_75t_R c0_apb_paddr_2_reg (.CLK(pclk), .D(c0_apb_paddr_2_in), .QN(c0_apb_paddr[2]));
  DFFHQNx1_ASAP7_75t_R c0_apb_paddr_3_reg (.CLK(pclk), .D(c0_apb_paddr_3_in), .QN(c0_apb_paddr[3]));
  DFFHQNx1_ASAP7_75t_R c0_apb_paddr_4_reg (.CLK(pclk), .D(c0_apb_paddr_4_in), .QN(c0_apb_paddr[4]));
  DFFHQNx1_ASAP7_75t_R c0_apb_paddr_5_reg (.CLK(pclk), .D(c0_apb_paddr_5_in), .QN(c0_apb_paddr[5]));
  DFFHQNx1_ASAP7_75t_R c0_apb_paddr_6_reg (.CLK(pclk), .D(c0_apb_paddr_6_in), .QN(c0_apb_paddr[6]));
  DFFHQNx1_ASAP7_75t_R c0_apb_paddr_7_reg (.CLK(pclk), .D(c0_apb_paddr_7_in), .QN(c0_apb_paddr[7]));
  DFFHQNx1_ASAP7_75t_R c0_apb_paddr_8_reg (.CLK(pclk), .D(c0_apb_paddr_8_in), .QN(c0_apb_paddr[8]));
  DFFHQNx1_ASAP7_75t_R c0_apb_paddr_9_reg (.CLK(pclk), .D(c0_apb_paddr_9_in), .QN(c0_apb_paddr[9]));
  DFFHQNx1_ASAP7_75t_R c0_apb_paddr_10_reg (.CLK(pclk), .D(c0_apb_paddr_10_in), .QN(c0_apb_paddr[10]));
  DFFHQNx1_ASAP7_75t_R c0_apb_paddr_11_reg (.CLK(pclk), .D(c0_apb_paddr_11_in), .QN(c0_apb_paddr[11]));
  DFFHQNx1_ASAP7_75t_R c0_apb_penable_reg (.CLK(pclk), .D(c0_apb_penable_in), .QN(c0_apb_penable));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_0_reg (.CLK(pclk), .D(c0_apb_prdata[0]), .QN(c0_apb_prdata_0_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_1_reg (.CLK(pclk), .D(c0_apb_prdata[1]), .QN(c0_apb_prdata_1_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_2_reg (.CLK(pclk), .D(c0_apb_prdata[2]), .QN(c0_apb_prdata_2_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_3_reg (.CLK(pclk), .D(c0_apb_prdata[3]), .QN(c0_apb_prdata_3_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_4_reg (.CLK(pclk), .D(c0_apb_prdata[4]), .QN(c0_apb_prdata_4_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_5_reg (.CLK(pclk), .D(c0_apb_prdata[5]), .QN(c0_apb_prdata_5_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_6_reg (.CLK(pclk), .D(c0_apb_prdata[6]), .QN(c0_apb_prdata_6_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_7_reg (.CLK(pclk), .D(c0_apb_prdata[7]), .QN(c0_apb_prdata_7_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_8_reg (.CLK(pclk), .D(c0_apb_prdata[8]), .QN(c0_apb_prdata_8_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_9_reg (.CLK(pclk), .D(c0_apb_prdata[9]), .QN(c0_apb_prdata_9_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_10_reg (.CLK(pclk), .D(c0_apb_prdata[10]), .QN(c0_apb_prdata_10_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_11_reg (.CLK(pclk), .D(c0_apb_prdata[11]), .QN(c0_apb_prdata_11_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_12_reg (.CLK(pclk), .D(c0_apb_prdata[12]), .QN(c0_apb_prdata_12_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_13_reg (.CLK(pclk), .D(c0_apb_prdata[13]), .QN(c0_apb_prdata_13_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_14_reg (.CLK(pclk), .D(c0_apb_prdata[14]), .QN(c0_apb_prdata_14_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_15_reg (.CLK(pclk), .D(c0_apb_prdata[15]), .QN(c0_apb_prdata_15_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_16_reg (.CLK(pclk), .D(c0_apb_prdata[16]), .QN(c0_apb_prdata_16_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_17_reg (.CLK(pclk), .D(c0_apb_prdata[17]), .QN(c0_apb_prdata_17_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_18_reg (.CLK(pclk), .D(c0_apb_prdata[18]), .QN(c0_apb_prdata_18_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_19_reg (.CLK(pclk), .D(c0_apb_prdata[19]), .QN(c0_apb_prdata_19_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_20_reg (.CLK(pclk), .D(c0_apb_prdata[20]), .QN(c0_apb_prdata_20_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_21_reg (.CLK(pclk), .D(c0_apb_prdata[21]), .QN(c0_apb_prdata_21_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_22_reg (.CLK(pclk), .D(c0_apb_prdata[22]), .QN(c0_apb_prdata_22_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_23_reg (.CLK(pclk), .D(c0_apb_prdata[23]), .QN(c0_apb_prdata_23_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_24_reg (.CLK(pclk), .D(c0_apb_prdata[24]), .QN(c0_apb_prdata_24_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_25_reg (.CLK(pclk), .D(c0_apb_prdata[25]), .QN(c0_apb_prdata_25_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_26_reg (.CLK(pclk), .D(c0_apb_prdata[26]), .QN(c0_apb_prdata_26_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_27_reg (.CLK(pclk), .D(c0_apb_prdata[27]), .QN(c0_apb_prdata_27_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_28_reg (.CLK(pclk), .D(c0_apb_prdata[28]), .QN(c0_apb_prdata_28_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_29_reg (.CLK(pclk), .D(c0_apb_prdata[29]), .QN(c0_apb_prdata_29_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_30_reg (.CLK(pclk), .D(c0_apb_prdata[30]), .QN(c0_apb_prdata_30_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_prdata_31_reg (.CLK(pclk), .D(c0_apb_prdata[31]), .QN(c0_apb_prdata_31_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_pready_reg (.CLK(pclk), .D(c0_apb_pready), .QN(c0_apb_pready_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_psel_reg (.CLK(pclk), .D(c0_apb_psel_in), .QN(c0_apb_psel));
  DFFHQNx1_ASAP7_75t_R c0_apb_pslverr_reg (.CLK(pclk), .D(c0_apb_pslverr), .QN(c0_apb_pslverr_out));
  DFFHQNx1_ASAP7_75t_R c0_apb_pwdata_0_reg (.CLK(pclk), .D(c0_apb_pwdata_0_in), .QN(c0_apb_pwdata[0]));
  DFFHQNx1_ASAP7_75t_R c0_apb_pwdata_1_reg (.CLK(pclk), .D(c0_apb_pwdata_1_in), .QN(c0_apb_pwdata[1]));
  DFFHQNx1_ASAP7_75t_R c0_apb_pwdata_4_reg (.CLK(pclk), .D(c0_apb_pwdata_4_in), .QN(c0_apb_pwdata[4]));
  DFFHQNx1_ASAP7_75t_R c0_apb_pwdata_5_reg (.CLK(pclk), .D(c0_apb_pwdata_5_in), .QN(c0_apb_pwdata[5]));
  DFFHQNx1_ASAP7_75t_R c0_apb_pwdata_6_reg (.CLK(pclk), .D(c0_apb_pwdata_6_in), .QN(c0_apb_pwdata[6]));
  DFFHQNx1_ASAP7_75t_R c0_apb_pwdata_8_reg (.CLK(pclk), .D(c0_apb_pwdata_8_in), .QN(c0_apb_pwdata[8]));
  DFFHQNx1_ASAP7_75t_R c0_apb_pwdata_9_reg (.CLK(pclk), .D(c0_apb_pwdata_9_in), .QN(c0_apb_pwdata[9]));
  DFFHQNx1_ASAP7_75t_R c0_apb_pwdata_10_reg (.CLK(pclk), .D(c0_apb_pwdata_10_in), .QN(c0_apb_pwdata[10]));
  DFFHQNx1_ASAP7_75t_R c0_apb_pwdata_11_reg (.CLK(pclk), .D(c0_apb_pwdata_11_in), .QN(c0_apb_pwdata[11]));
  DFFHQNx1_ASAP7_75t_R c0_apb_pwdata_12_reg (.CLK(pclk), .D(c0_apb_pwdata_12_in), .QN(c0_apb_pwdata[12]));
  DFFHQNx1_ASAP7_75t_R c0_apb_pwdata_13_reg (.CLK(pclk), .D(c0_apb_pwdata_13_in), .QN(c0_apb_pwdata[13]));
  DFFHQNx1_ASAP7_75t_R c0_apb_pwrite_reg (.CLK(pclk), .D(c0_apb_pwrite_in), .QN(c0_apb_pwrite));
  DFFHQNx1_ASAP7_75t_R c0_presetn_reg (.CLK(pclk), .D(c0_presetn_in), .QN(c0_presetn));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_0_reg (.CLK(clk), .D(c0_rpt_tdata[0]), .QN(c0_rpt_tdata_0_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_1_reg (.CLK(clk), .D(c0_rpt_tdata[1]), .QN(c0_rpt_tdata_1_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_2_reg (.CLK(clk), .D(c0_rpt_tdata[2]), .QN(c0_rpt_tdata_2_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_3_reg (.CLK(clk), .D(c0_rpt_tdata[3]), .QN(c0_rpt_tdata_3_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_4_reg (.CLK(clk), .D(c0_rpt_tdata[4]), .QN(c0_rpt_tdata_4_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_5_reg (.CLK(clk), .D(c0_rpt_tdata[5]), .QN(c0_rpt_tdata_5_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_6_reg (.CLK(clk), .D(c0_rpt_tdata[6]), .QN(c0_rpt_tdata_6_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_7_reg (.CLK(clk), .D(c0_rpt_tdata[7]), .QN(c0_rpt_tdata_7_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_8_reg (.CLK(clk), .D(c0_rpt_tdata[8]), .QN(c0_rpt_tdata_8_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_9_reg (.CLK(clk), .D(c0_rpt_tdata[9]), .QN(c0_rpt_tdata_9_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_10_reg (.CLK(clk), .D(c0_rpt_tdata[10]), .QN(c0_rpt_tdata_10_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_11_reg (.CLK(clk), .D(c0_rpt_tdata[11]), .QN(c0_rpt_tdata_11_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_12_reg (.CLK(clk), .D(c0_rpt_tdata[12]), .QN(c0_rpt_tdata_12_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_13_reg (.CLK(clk), .D(c0_rpt_tdata[13]), .QN(c0_rpt_tdata_13_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_14_reg (.CLK(clk), .D(c0_rpt_tdata[14]), .QN(c0_rpt_tdata_14_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_15_reg (.CLK(clk), .D(c0_rpt_tdata[15]), .QN(c0_rpt_tdata_15_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_16_reg (.CLK(clk), .D(c0_rpt_tdata[16]), .QN(c0_rpt_tdata_16_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_17_reg (.CLK(clk), .D(c0_rpt_tdata[17]), .QN(c0_rpt_tdata_17_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_18_reg (.CLK(clk), .D(c0_rpt_tdata[18]), .QN(c0_rpt_tdata_18_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_19_reg (.CLK(clk), .D(c0_rpt_tdata[19]), .QN(c0_rpt_tdata_19_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_20_reg (.CLK(clk), .D(c0_rpt_tdata[20]), .QN(c0_rpt_tdata_20_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_21_reg (.CLK(clk), .D(c0_rpt_tdata[21]), .QN(c0_rpt_tdata_21_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_22_reg (.CLK(clk), .D(c0_rpt_tdata[22]), .QN(c0_rpt_tdata_22_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_23_reg (.CLK(clk), .D(c0_rpt_tdata[23]), .QN(c0_rpt_tdata_23_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_24_reg (.CLK(clk), .D(c0_rpt_tdata[24]), .QN(c0_rpt_tdata_24_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_25_reg (.CLK(clk), .D(c0_rpt_tdata[25]), .QN(c0_rpt_tdata_25_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_26_reg (.CLK(clk), .D(c0_rpt_tdata[26]), .QN(c0_rpt_tdata_26_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_27_reg (.CLK(clk), .D(c0_rpt_tdata[27]), .QN(c0_rpt_tdata_27_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_28_reg (.CLK(clk), .D(c0_rpt_tdata[28]), .QN(c0_rpt_tdata_28_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_29_reg (.CLK(clk), .D(c0_rpt_tdata[29]), .QN(c0_rpt_tdata_29_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_30_reg (.CLK(clk), .D(c0_rpt_tdata[30]), .QN(c0_rpt_tdata_30_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_31_reg (.CLK(clk), .D(c0_rpt_tdata[31]), .QN(c0_rpt_tdata_31_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_32_reg (.CLK(clk), .D(c0_rpt_tdata[32]), .QN(c0_rpt_tdata_32_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_33_reg (.CLK(clk), .D(c0_rpt_tdata[33]), .QN(c0_rpt_tdata_33_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_34_reg (.CLK(clk), .D(c0_rpt_tdata[34]), .QN(c0_rpt_tdata_34_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_35_reg (.CLK(clk), .D(c0_rpt_tdata[35]), .QN(c0_rpt_tdata_35_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_36_reg (.CLK(clk), .D(c0_rpt_tdata[36]), .QN(c0_rpt_tdata_36_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_37_reg (.CLK(clk), .D(c0_rpt_tdata[37]), .QN(c0_rpt_tdata_37_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_38_reg (.CLK(clk), .D(c0_rpt_tdata[38]), .QN(c0_rpt_tdata_38_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_39_reg (.CLK(clk), .D(c0_rpt_tdata[39]), .QN(c0_rpt_tdata_39_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_40_reg (.CLK(clk), .D(c0_rpt_tdata[40]), .QN(c0_rpt_tdata_40_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_41_reg (.CLK(clk), .D(c0_rpt_tdata[41]), .QN(c0_rpt_tdata_41_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_42_reg (.CLK(clk), .D(c0_rpt_tdata[42]), .QN(c0_rpt_tdata_42_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_43_reg (.CLK(clk), .D(c0_rpt_tdata[43]), .QN(c0_rpt_tdata_43_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_44_reg (.CLK(clk), .D(c0_rpt_tdata[44]), .QN(c0_rpt_tdata_44_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_45_reg (.CLK(clk), .D(c0_rpt_tdata[45]), .QN(c0_rpt_tdata_45_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_46_reg (.CLK(clk), .D(c0_rpt_tdata[46]), .QN(c0_rpt_tdata_46_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_47_reg (.CLK(clk), .D(c0_rpt_tdata[47]), .QN(c0_rpt_tdata_47_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_48_reg (.CLK(clk), .D(c0_rpt_tdata[48]), .QN(c0_rpt_tdata_48_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_49_reg (.CLK(clk), .D(c0_rpt_tdata[49]), .QN(c0_rpt_tdata_49_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_50_reg (.CLK(clk), .D(c0_rpt_tdata[50]), .QN(c0_rpt_tdata_50_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_51_reg (.CLK(clk), .D(c0_rpt_tdata[51]), .QN(c0_rpt_tdata_51_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_52_reg (.CLK(clk), .D(c0_rpt_tdata[52]), .QN(c0_rpt_tdata_52_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_53_reg (.CLK(clk), .D(c0_rpt_tdata[53]), .QN(c0_rpt_tdata_53_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_54_reg (.CLK(clk), .D(c0_rpt_tdata[54]), .QN(c0_rpt_tdata_54_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_55_reg (.CLK(clk), .D(c0_rpt_tdata[55]), .QN(c0_rpt_tdata_55_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_56_reg (.CLK(clk), .D(c0_rpt_tdata[56]), .QN(c0_rpt_tdata_56_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_57_reg (.CLK(clk), .D(c0_rpt_tdata[57]), .QN(c0_rpt_tdata_57_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_58_reg (.CLK(clk), .D(c0_rpt_tdata[58]), .QN(c0_rpt_tdata_58_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_59_reg (.CLK(clk), .D(c0_rpt_tdata[59]), .QN(c0_rpt_tdata_59_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_60_reg (.CLK(clk), .D(c0_rpt_tdata[60]), .QN(c0_rpt_tdata_60_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_61_reg (.CLK(clk), .D(c0_rpt_tdata[61]), .QN(c0_rpt_tdata_61_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_62_reg (.CLK(clk), .D(c0_rpt_tdata[62]), .QN(c0_rpt_tdata_62_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tdata_63_reg (.CLK(clk), .D(c0_rpt_tdata[63]), .QN(c0_rpt_tdata_63_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tlast_reg (.CLK(clk), .D(c0_rpt_tlast), .QN(c0_rpt_tlast_out));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tready_reg (.CLK(clk), .D(c0_rpt_tready_in), .QN(c0_rpt_tready));
  DFFHQNx1_ASAP7_75t_R c0_rpt_tvalid_reg (.CLK(clk), .D(c0_rpt_tvalid), .QN(c0_rpt_tvalid_out));
  DFFHQNx1_ASAP7_75t_R c0_rst_n_reg (.CLK(clk), .D(c0_rst_n_in), .QN(c0_rst_n));
  TIELOx1_ASAP7_75t_R c0_scan_en_tie (.L(c0_scan_en));
  DFFHQNx1_ASAP7_75t_R c0_scan_in_0_reg (.CLK(clk), .D(c0_scan_in_0_in), .QN(c0_scan_in[0]));
  DFFHQNx1_ASAP7_75t_R c0_scan_in_1_reg (.CLK(clk), .D(c0_scan_in_1_in), .QN(c0_scan_in[1]));
  DFFHQNx1_ASAP7_75t_R c0_scan_in_2_reg (.CLK(clk), .D(c0_scan_in_2_in), .QN(c0_scan_in[2]));
  DFFHQNx1_ASAP7_75t_R c0_scan_in_3_reg (.CLK(clk), .D(c0_scan_in_3_in), .QN(c0_scan_in[3]));
  DFFHQNx1_ASAP7_75t_R c0_scan_in_4_reg (.CLK(clk), .D(c0_scan_in_4_in), .QN(c0_scan_in[4]));
  DFFHQNx1_ASAP7_75t_R c0_scan_in_5_reg (.CLK(clk), .D(c0_scan_in_5_in), .QN(c0_scan_in[5]));
  DFFHQNx1_ASAP7_75t_R c0_scan_in_6_reg (.CLK(clk), .D(c0_scan_in_6_in), .QN(c0_scan_in[6]));
  DFFHQNx1_ASAP7_75t_R c0_scan_in_7_reg (.CLK(pclk), .D(c0_scan_in_7_in), .QN(c0_scan_in[7]));
  TIELOx1_ASAP7_75t_R c0_scan_mode_tie (.L(c0_scan_mode));
  DFFHQNx1_ASAP7_75t_R c0_scan_out_0_reg (.CLK(clk), .D(c0_scan_out[0]), .QN(c0_scan_out_0_out));
  DFFHQNx1_ASAP7_75t_R c0_scan_out_1_reg (.CLK(clk), .D(c0_scan_out[1]), .QN(c0_scan_out_1_out));
  DFFHQNx1_ASAP7_75t_R c0_scan_out_2_reg (.CLK(clk), .D(c0_scan_out[2]), .QN(c0_scan_out_2_out));
  DFFHQNx1_ASAP7_75t_R c0_scan_out_3_reg (.CLK(clk), .D(c0_scan_out[3]), .QN(c0_scan_out_3_out));
  DFFHQNx1_ASAP7_75t_R c0_scan_out_4_reg (.CLK(clk), .D(c0_scan_out[4]), .QN(c0_scan_out_4_out));
  DFFHQNx1_ASAP7_75t_R c0_scan_out_5_reg (.CLK(clk), .D(c0_scan_out[5]), .QN(c0_scan_out_5_out));
  DFFHQNx1_ASAP7_75t_R c0_scan_out_6_reg (.CLK(clk), .D(c0_scan_out[6]), .QN(c0_scan_out_6_out));
  DFFHQNx1_ASAP7_75t_R c0_scan_out_7_reg (.CLK(pclk), .D(c0_scan_out[7]), .QN(c0_scan_out_7_out));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_0_reg (.CLK(clk), .D(c0_srs_tdata_0_in), .QN(c0_srs_tdata[0]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_1_reg (.CLK(clk), .D(c0_srs_tdata_1_in), .QN(c0_srs_tdata[1]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_2_reg (.CLK(clk), .D(c0_srs_tdata_2_in), .QN(c0_srs_tdata[2]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_3_reg (.CLK(clk), .D(c0_srs_tdata_3_in), .QN(c0_srs_tdata[3]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_4_reg (.CLK(clk), .D(c0_srs_tdata_4_in), .QN(c0_srs_tdata[4]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_5_reg (.CLK(clk), .D(c0_srs_tdata_5_in), .QN(c0_srs_tdata[5]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_6_reg (.CLK(clk), .D(c0_srs_tdata_6_in), .QN(c0_srs_tdata[6]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_7_reg (.CLK(clk), .D(c0_srs_tdata_7_in), .QN(c0_srs_tdata[7]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_8_reg (.CLK(clk), .D(c0_srs_tdata_8_in), .QN(c0_srs_tdata[8]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_9_reg (.CLK(clk), .D(c0_srs_tdata_9_in), .QN(c0_srs_tdata[9]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_10_reg (.CLK(clk), .D(c0_srs_tdata_10_in), .QN(c0_srs_tdata[10]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_11_reg (.CLK(clk), .D(c0_srs_tdata_11_in), .QN(c0_srs_tdata[11]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_12_reg (.CLK(clk), .D(c0_srs_tdata_12_in), .QN(c0_srs_tdata[12]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_13_reg (.CLK(clk), .D(c0_srs_tdata_13_in), .QN(c0_srs_tdata[13]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_14_reg (.CLK(clk), .D(c0_srs_tdata_14_in), .QN(c0_srs_tdata[14]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_15_reg (.CLK(clk), .D(c0_srs_tdata_15_in), .QN(c0_srs_tdata[15]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_16_reg (.CLK(clk), .D(c0_srs_tdata_16_in), .QN(c0_srs_tdata[16]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_17_reg (.CLK(clk), .D(c0_srs_tdata_17_in), .QN(c0_srs_tdata[17]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_18_reg (.CLK(clk), .D(c0_srs_tdata_18_in), .QN(c0_srs_tdata[18]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_19_reg (.CLK(clk), .D(c0_srs_tdata_19_in), .QN(c0_srs_tdata[19]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_20_reg (.CLK(clk), .D(c0_srs_tdata_20_in), .QN(c0_srs_tdata[20]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_21_reg (.CLK(clk), .D(c0_srs_tdata_21_in), .QN(c0_srs_tdata[21]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_22_reg (.CLK(clk), .D(c0_srs_tdata_22_in), .QN(c0_srs_tdata[22]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_23_reg (.CLK(clk), .D(c0_srs_tdata_23_in), .QN(c0_srs_tdata[23]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_24_reg (.CLK(clk), .D(c0_srs_tdata_24_in), .QN(c0_srs_tdata[24]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_25_reg (.CLK(clk), .D(c0_srs_tdata_25_in), .QN(c0_srs_tdata[25]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_26_reg (.CLK(clk), .D(c0_srs_tdata_26_in), .QN(c0_srs_tdata[26]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_27_reg (.CLK(clk), .D(c0_srs_tdata_27_in), .QN(c0_srs_tdata[27]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_28_reg (.CLK(clk), .D(c0_srs_tdata_28_in), .QN(c0_srs_tdata[28]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_29_reg (.CLK(clk), .D(c0_srs_tdata_29_in), .QN(c0_srs_tdata[29]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_30_reg (.CLK(clk), .D(c0_srs_tdata_30_in), .QN(c0_srs_tdata[30]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_31_reg (.CLK(clk), .D(c0_srs_tdata_31_in), .QN(c0_srs_tdata[31]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_32_reg (.CLK(clk), .D(c0_srs_tdata_32_in), .QN(c0_srs_tdata[32]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_33_reg (.CLK(clk), .D(c0_srs_tdata_33_in), .QN(c0_srs_tdata[33]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_34_reg (.CLK(clk), .D(c0_srs_tdata_34_in), .QN(c0_srs_tdata[34]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_35_reg (.CLK(clk), .D(c0_srs_tdata_35_in), .QN(c0_srs_tdata[35]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_36_reg (.CLK(clk), .D(c0_srs_tdata_36_in), .QN(c0_srs_tdata[36]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_37_reg (.CLK(clk), .D(c0_srs_tdata_37_in), .QN(c0_srs_tdata[37]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_38_reg (.CLK(clk), .D(c0_srs_tdata_38_in), .QN(c0_srs_tdata[38]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_39_reg (.CLK(clk), .D(c0_srs_tdata_39_in), .QN(c0_srs_tdata[39]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_40_reg (.CLK(clk), .D(c0_srs_tdata_40_in), .QN(c0_srs_tdata[40]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_41_reg (.CLK(clk), .D(c0_srs_tdata_41_in), .QN(c0_srs_tdata[41]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_42_reg (.CLK(clk), .D(c0_srs_tdata_42_in), .QN(c0_srs_tdata[42]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_43_reg (.CLK(clk), .D(c0_srs_tdata_43_in), .QN(c0_srs_tdata[43]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_44_reg (.CLK(clk), .D(c0_srs_tdata_44_in), .QN(c0_srs_tdata[44]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_45_reg (.CLK(clk), .D(c0_srs_tdata_45_in), .QN(c0_srs_tdata[45]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_46_reg (.CLK(clk), .D(c0_srs_tdata_46_in), .QN(c0_srs_tdata[46]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_47_reg (.CLK(clk), .D(c0_srs_tdata_47_in), .QN(c0_srs_tdata[47]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_48_reg (.CLK(clk), .D(c0_srs_tdata_48_in), .QN(c0_srs_tdata[48]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_49_reg (.CLK(clk), .D(c0_srs_tdata_49_in), .QN(c0_srs_tdata[49]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_50_reg (.CLK(clk), .D(c0_srs_tdata_50_in), .QN(c0_srs_tdata[50]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_51_reg (.CLK(clk), .D(c0_srs_tdata_51_in), .QN(c0_srs_tdata[51]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_52_reg (.CLK(clk), .D(c0_srs_tdata_52_in), .QN(c0_srs_tdata[52]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_53_reg (.CLK(clk), .D(c0_srs_tdata_53_in), .QN(c0_srs_tdata[53]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_54_reg (.CLK(clk), .D(c0_srs_tdata_54_in), .QN(c0_srs_tdata[54]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_55_reg (.CLK(clk), .D(c0_srs_tdata_55_in), .QN(c0_srs_tdata[55]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_56_reg (.CLK(clk), .D(c0_srs_tdata_56_in), .QN(c0_srs_tdata[56]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_57_reg (.CLK(clk), .D(c0_srs_tdata_57_in), .QN(c0_srs_tdata[57]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_58_reg (.CLK(clk), .D(c0_srs_tdata_58_in), .QN(c0_srs_tdata[58]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_59_reg (.CLK(clk), .D(c0_srs_tdata_59_in), .QN(c0_srs_tdata[59]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_60_reg (.CLK(clk), .D(c0_srs_tdata_60_in), .QN(c0_srs_tdata[60]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_61_reg (.CLK(clk), .D(c0_srs_tdata_61_in), .QN(c0_srs_tdata[61]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_62_reg (.CLK(clk), .D(c0_srs_tdata_62_in), .QN(c0_srs_tdata[62]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_63_reg (.CLK(clk), .D(c0_srs_tdata_63_in), .QN(c0_srs_tdata[63]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_64_reg (.CLK(clk), .D(c0_srs_tdata_64_in), .QN(c0_srs_tdata[64]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_65_reg (.CLK(clk), .D(c0_srs_tdata_65_in), .QN(c0_srs_tdata[65]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_66_reg (.CLK(clk), .D(c0_srs_tdata_66_in), .QN(c0_srs_tdata[66]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_67_reg (.CLK(clk), .D(c0_srs_tdata_67_in), .QN(c0_srs_tdata[67]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_68_reg (.CLK(clk), .D(c0_srs_tdata_68_in), .QN(c0_srs_tdata[68]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_69_reg (.CLK(clk), .D(c0_srs_tdata_69_in), .QN(c0_srs_tdata[69]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_70_reg (.CLK(clk), .D(c0_srs_tdata_70_in), .QN(c0_srs_tdata[70]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_71_reg (.CLK(clk), .D(c0_srs_tdata_71_in), .QN(c0_srs_tdata[71]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_72_reg (.CLK(clk), .D(c0_srs_tdata_72_in), .QN(c0_srs_tdata[72]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_73_reg (.CLK(clk), .D(c0_srs_tdata_73_in), .QN(c0_srs_tdata[73]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_74_reg (.CLK(clk), .D(c0_srs_tdata_74_in), .QN(c0_srs_tdata[74]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_75_reg (.CLK(clk), .D(c0_srs_tdata_75_in), .QN(c0_srs_tdata[75]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_76_reg (.CLK(clk), .D(c0_srs_tdata_76_in), .QN(c0_srs_tdata[76]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_77_reg (.CLK(clk), .D(c0_srs_tdata_77_in), .QN(c0_srs_tdata[77]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_78_reg (.CLK(clk), .D(c0_srs_tdata_78_in), .QN(c0_srs_tdata[78]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_79_reg (.CLK(clk), .D(c0_srs_tdata_79_in), .QN(c0_srs_tdata[79]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_80_reg (.CLK(clk), .D(c0_srs_tdata_80_in), .QN(c0_srs_tdata[80]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_81_reg (.CLK(clk), .D(c0_srs_tdata_81_in), .QN(c0_srs_tdata[81]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_82_reg (.CLK(clk), .D(c0_srs_tdata_82_in), .QN(c0_srs_tdata[82]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_83_reg (.CLK(clk), .D(c0_srs_tdata_83_in), .QN(c0_srs_tdata[83]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_84_reg (.CLK(clk), .D(c0_srs_tdata_84_in), .QN(c0_srs_tdata[84]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_85_reg (.CLK(clk), .D(c0_srs_tdata_85_in), .QN(c0_srs_tdata[85]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_86_reg (.CLK(clk), .D(c0_srs_tdata_86_in), .QN(c0_srs_tdata[86]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_87_reg (.CLK(clk), .D(c0_srs_tdata_87_in), .QN(c0_srs_tdata[87]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_88_reg (.CLK(clk), .D(c0_srs_tdata_88_in), .QN(c0_srs_tdata[88]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_89_reg (.CLK(clk), .D(c0_srs_tdata_89_in), .QN(c0_srs_tdata[89]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_90_reg (.CLK(clk), .D(c0_srs_tdata_90_in), .QN(c0_srs_tdata[90]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_91_reg (.CLK(clk), .D(c0_srs_tdata_91_in), .QN(c0_srs_tdata[91]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_92_reg (.CLK(clk), .D(c0_srs_tdata_92_in), .QN(c0_srs_tdata[92]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_93_reg (.CLK(clk), .D(c0_srs_tdata_93_in), .QN(c0_srs_tdata[93]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_94_reg (.CLK(clk), .D(c0_srs_tdata_94_in), .QN(c0_srs_tdata[94]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_95_reg (.CLK(clk), .D(c0_srs_tdata_95_in), .QN(c0_srs_tdata[95]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_96_reg (.CLK(clk), .D(c0_srs_tdata_96_in), .QN(c0_srs_tdata[96]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_97_reg (.CLK(clk), .D(c0_srs_tdata_97_in), .QN(c0_srs_tdata[97]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_98_reg (.CLK(clk), .D(c0_srs_tdata_98_in), .QN(c0_srs_tdata[98]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_99_reg (.CLK(clk), .D(c0_srs_tdata_99_in), .QN(c0_srs_tdata[99]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_100_reg (.CLK(clk), .D(c0_srs_tdata_100_in), .QN(c0_srs_tdata[100]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_101_reg (.CLK(clk), .D(c0_srs_tdata_101_in), .QN(c0_srs_tdata[101]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_102_reg (.CLK(clk), .D(c0_srs_tdata_102_in), .QN(c0_srs_tdata[102]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_103_reg (.CLK(clk), .D(c0_srs_tdata_103_in), .QN(c0_srs_tdata[103]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_104_reg (.CLK(clk), .D(c0_srs_tdata_104_in), .QN(c0_srs_tdata[104]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_105_reg (.CLK(clk), .D(c0_srs_tdata_105_in), .QN(c0_srs_tdata[105]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_106_reg (.CLK(clk), .D(c0_srs_tdata_106_in), .QN(c0_srs_tdata[106]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_107_reg (.CLK(clk), .D(c0_srs_tdata_107_in), .QN(c0_srs_tdata[107]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_108_reg (.CLK(clk), .D(c0_srs_tdata_108_in), .QN(c0_srs_tdata[108]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_109_reg (.CLK(clk), .D(c0_srs_tdata_109_in), .QN(c0_srs_tdata[109]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_110_reg (.CLK(clk), .D(c0_srs_tdata_110_in), .QN(c0_srs_tdata[110]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_111_reg (.CLK(clk), .D(c0_srs_tdata_111_in), .QN(c0_srs_tdata[111]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_112_reg (.CLK(clk), .D(c0_srs_tdata_112_in), .QN(c0_srs_tdata[112]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_113_reg (.CLK(clk), .D(c0_srs_tdata_113_in), .QN(c0_srs_tdata[113]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_114_reg (.CLK(clk), .D(c0_srs_tdata_114_in), .QN(c0_srs_tdata[114]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_115_reg (.CLK(clk), .D(c0_srs_tdata_115_in), .QN(c0_srs_tdata[115]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_116_reg (.CLK(clk), .D(c0_srs_tdata_116_in), .QN(c0_srs_tdata[116]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_117_reg (.CLK(clk), .D(c0_srs_tdata_117_in), .QN(c0_srs_tdata[117]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_118_reg (.CLK(clk), .D(c0_srs_tdata_118_in), .QN(c0_srs_tdata[118]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_119_reg (.CLK(clk), .D(c0_srs_tdata_119_in), .QN(c0_srs_tdata[119]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_120_reg (.CLK(clk), .D(c0_srs_tdata_120_in), .QN(c0_srs_tdata[120]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_121_reg (.CLK(clk), .D(c0_srs_tdata_121_in), .QN(c0_srs_tdata[121]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_122_reg (.CLK(clk), .D(c0_srs_tdata_122_in), .QN(c0_srs_tdata[122]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_123_reg (.CLK(clk), .D(c0_srs_tdata_123_in), .QN(c0_srs_tdata[123]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_124_reg (.CLK(clk), .D(c0_srs_tdata_124_in), .QN(c0_srs_tdata[124]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_125_reg (.CLK(clk), .D(c0_srs_tdata_125_in), .QN(c0_srs_tdata[125]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_126_reg (.CLK(clk), .D(c0_srs_tdata_126_in), .QN(c0_srs_tdata[126]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tdata_127_reg (.CLK(clk), .D(c0_srs_tdata_127_in), .QN(c0_srs_tdata[127]));
  DFFHQNx1_ASAP7_75t_R c0_srs_tlast_reg (.CLK(clk), .D(c0_srs_tlast_in), .QN(c0_srs_tlast));
  DFFHQNx1_ASAP7_75t_R c0_srs_tready_reg (.CLK(clk), .D(c0_srs_tready), .QN(c0_srs_tready_out));
  DFFHQNx1_ASAP7_75t_R c0_srs_tvalid_reg (.CLK(clk), .D(c0_srs_tvalid_in), .QN(c0_srs_tvalid));

  bfw_engine u_bfw0 (
      .apb_paddr(c0_apb_paddr),
      .apb_penable(c0_apb_penable),
      .apb_prdata(c0_apb_prdata),
      .apb_pready(c0_apb_pready),
      .apb_psel(c0_apb_psel),
      .apb_pslverr(c0_apb_pslverr),
      .apb_pwdata(c0_apb_pwdata),
      .apb_pwrite(c0_apb_pwrite),
      .clk(clk),
      .pclk(pclk),
      .presetn(c0_presetn),
      .rpt_tdata(c0_rpt_tdata),
      .rpt_tlast(c0_rpt_tlast),
      .rpt_tready(c0_rpt_tready),
      .rpt_tvalid(c0_rpt_tvalid),
      .rst_n(c0_rst_n),
      .scan_en(c0_scan_en),
      .scan_in(c0_scan_in),
      .scan_mode(c0_scan_mode),
      .scan_out(c0_scan_out),
      .srs_tdata(c0_srs_tdata),
      .srs_tlast(c0_srs_tlast),
      .srs_tready(c0_srs_tready),
      .srs_tvalid(c0_srs_tvalid));

  // COPY 1
  wire [11:0] c1_apb_paddr;
  wire c1_apb_penable;
  wire [31:0] c1_apb_prdata;
  wire c1_apb_pready;
  wire c1_apb_psel;
  wire c1_apb_pslverr;
  wire [31:0] c1_apb_pwdata;
  wire c1_apb_pwrite;
  wire c1_presetn;
  wire [63:0] c1_rpt_tdata;
  wire c1_rpt_tlast;
  wire c1_rpt_tready;
  wire c1_rpt_tvalid;
  wire c1_rst_n;
  wire c1_scan_en;
  wire [7:0] c1_scan_in;
  wire c1_scan_mode;
  wire [7:0] c1_scan_out;
  wire [127:0] c1_srs_tdata;
  wire c1_srs_tlast;
  wire c1_srs_tready;
  wire c1_srs_tvalid;

  DFFHQNx1_ASAP7_75t_R c1_apb_paddr_2_reg (.CLK(pclk), .D(c1_apb_paddr_2_in), .QN(c1_apb_paddr[2]));
  DFFHQNx1_ASAP7_75t_R c1_apb_paddr_3_reg (.CLK(pclk), .D(c1_apb_paddr_3_in), .QN(c1_apb_paddr[3]));
  DFFHQNx1_ASAP7_75t_R c1_apb_paddr_4_reg (.CLK(pclk), .D(c1_apb_paddr_4_in), .QN(c1_apb_paddr[4]));
  DFFHQNx1_ASAP7_75t_R c1_apb_paddr_5_reg (.CLK(pclk), .D(c1_apb_paddr_5_in), .QN(c1_apb_paddr[5]));
  DFFHQNx1_ASAP7_75t_R c1_apb_paddr_6_reg (.CLK(pclk), .D(c1_apb_paddr_6_in), .QN(c1_apb_paddr[6]));
  DFFHQNx1_ASAP7_75t_R c1_apb_paddr_7_reg (.CLK(pclk), .D(c1_apb_paddr_7_in), .QN(c1_apb_paddr[7]));
  DFFHQNx1_ASAP7_75t_R c1_apb_paddr_8_reg (.CLK(pclk), .D(c1_apb_paddr_8_in), .QN(c1_apb_paddr[8]));
  DFFHQNx1_ASAP7_75t_R c1_apb_paddr_9_reg (.CLK(pclk), .D(c1_apb_paddr_9_in), .QN(c1_apb_paddr[9]));
  DFFHQNx1_ASAP7_75t_R c1_apb_paddr_10_reg (.CLK(pclk), .D(c1_apb_paddr_10_in), .QN(c1_apb_paddr[10]));
  DFFHQNx1_ASAP7_75t_R c1_apb_paddr_11_reg (.CLK(pclk), .D(c1_apb_paddr_11_in), .QN(c1_apb_paddr[11]));
  DFFHQNx1_ASAP7_75t_R c1_apb_penable_reg (.CLK(pclk), .D(c1_apb_penable_in), .QN(c1_apb_penable));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_0_reg (.CLK(pclk), .D(c1_apb_prdata[0]), .QN(c1_apb_prdata_0_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_1_reg (.CLK(pclk), .D(c1_apb_prdata[1]), .QN(c1_apb_prdata_1_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_2_reg (.CLK(pclk), .D(c1_apb_prdata[2]), .QN(c1_apb_prdata_2_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_3_reg (.CLK(pclk), .D(c1_apb_prdata[3]), .QN(c1_apb_prdata_3_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_4_reg (.CLK(pclk), .D(c1_apb_prdata[4]), .QN(c1_apb_prdata_4_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_5_reg (.CLK(pclk), .D(c1_apb_prdata[5]), .QN(c1_apb_prdata_5_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_6_reg (.CLK(pclk), .D(c1_apb_prdata[6]), .QN(c1_apb_prdata_6_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_7_reg (.CLK(pclk), .D(c1_apb_prdata[7]), .QN(c1_apb_prdata_7_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_8_reg (.CLK(pclk), .D(c1_apb_prdata[8]), .QN(c1_apb_prdata_8_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_9_reg (.CLK(pclk), .D(c1_apb_prdata[9]), .QN(c1_apb_prdata_9_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_10_reg (.CLK(pclk), .D(c1_apb_prdata[10]), .QN(c1_apb_prdata_10_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_11_reg (.CLK(pclk), .D(c1_apb_prdata[11]), .QN(c1_apb_prdata_11_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_12_reg (.CLK(pclk), .D(c1_apb_prdata[12]), .QN(c1_apb_prdata_12_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_13_reg (.CLK(pclk), .D(c1_apb_prdata[13]), .QN(c1_apb_prdata_13_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_14_reg (.CLK(pclk), .D(c1_apb_prdata[14]), .QN(c1_apb_prdata_14_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_15_reg (.CLK(pclk), .D(c1_apb_prdata[15]), .QN(c1_apb_prdata_15_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_16_reg (.CLK(pclk), .D(c1_apb_prdata[16]), .QN(c1_apb_prdata_16_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_17_reg (.CLK(pclk), .D(c1_apb_prdata[17]), .QN(c1_apb_prdata_17_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_18_reg (.CLK(pclk), .D(c1_apb_prdata[18]), .QN(c1_apb_prdata_18_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_19_reg (.CLK(pclk), .D(c1_apb_prdata[19]), .QN(c1_apb_prdata_19_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_20_reg (.CLK(pclk), .D(c1_apb_prdata[20]), .QN(c1_apb_prdata_20_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_21_reg (.CLK(pclk), .D(c1_apb_prdata[21]), .QN(c1_apb_prdata_21_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_22_reg (.CLK(pclk), .D(c1_apb_prdata[22]), .QN(c1_apb_prdata_22_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_23_reg (.CLK(pclk), .D(c1_apb_prdata[23]), .QN(c1_apb_prdata_23_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_24_reg (.CLK(pclk), .D(c1_apb_prdata[24]), .QN(c1_apb_prdata_24_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_25_reg (.CLK(pclk), .D(c1_apb_prdata[25]), .QN(c1_apb_prdata_25_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_26_reg (.CLK(pclk), .D(c1_apb_prdata[26]), .QN(c1_apb_prdata_26_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_27_reg (.CLK(pclk), .D(c1_apb_prdata[27]), .QN(c1_apb_prdata_27_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_28_reg (.CLK(pclk), .D(c1_apb_prdata[28]), .QN(c1_apb_prdata_28_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_29_reg (.CLK(pclk), .D(c1_apb_prdata[29]), .QN(c1_apb_prdata_29_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_30_reg (.CLK(pclk), .D(c1_apb_prdata[30]), .QN(c1_apb_prdata_30_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_prdata_31_reg (.CLK(pclk), .D(c1_apb_prdata[31]), .QN(c1_apb_prdata_31_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_pready_reg (.CLK(pclk), .D(c1_apb_pready), .QN(c1_apb_pready_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_psel_reg (.CLK(pclk), .D(c1_apb_psel_in), .QN(c1_apb_psel));
  DFFHQNx1_ASAP7_75t_R c1_apb_pslverr_reg (.CLK(pclk), .D(c1_apb_pslverr), .QN(c1_apb_pslverr_out));
  DFFHQNx1_ASAP7_75t_R c1_apb_pwdata_0_reg (.CLK(pclk), .D(c1_apb_pwdata_0_in), .QN(c1_apb_pwdata[0]));
  DFFHQNx1_ASAP7_75t_R c1_apb_pwdata_1_reg (.CLK(pclk), .D(c1_apb_pwdata_1_in), .QN(c1_apb_pwdata[1]));
  DFFHQNx1_ASAP7_75t_R c1_apb_pwdata_4_reg (.CLK(pclk), .D(c1_apb_pwdata_4_in), .QN(c1_apb_pwdata[4]));
  DFFHQNx1_ASAP7_75t_R c1_apb_pwdata_5_reg (.CLK(pclk), .D(c1_apb_pwdata_5_in), .QN(c1_apb_pwdata[5]));
  DFFHQNx1_ASAP7_75t_R c1_apb_pwdata_6_reg (.CLK(pclk), .D(c1_apb_pwdata_6_in), .QN(c1_apb_pwdata[6]));
  DFFHQNx1_ASAP7_75t_R c1_apb_pwdata_8_reg (.CLK(pclk), .D(c1_apb_pwdata_8_in), .QN(c1_apb_pwdata[8]));
  DFFHQNx1_ASAP7_75t_R c1_apb_pwdata_9_reg (.CLK(pclk), .D(c1_apb_pwdata_9_in), .QN(c1_apb_pwdata[9]));
  DFFHQNx1_ASAP7_75t_R c1_apb_pwdata_10_reg (.CLK(pclk), .D(c1_apb_pwdata_10_in), .QN(c1_apb_pwdata[10]));
  DFFHQNx1_ASAP7_75t_R c1_apb_pwdata_11_reg (.CLK(pclk), .D(c1_apb_pwdata_11_in), .QN(c1_apb_pwdata[11]));
  DFFHQNx1_ASAP7_75t_R c1_apb_pwdata_12_reg (.CLK(pclk), .D(c1_apb_pwdata_12_in), .QN(c1_apb_pwdata[12]));
  DFFHQNx1_ASAP7_75t_R c1_apb_pwdata_13_reg (.CLK(pclk), .D(c1_apb_pwdata_13_in), .QN(c1_apb_pwdata[13]));
  DFFHQNx1_ASAP7_75t_R c1_apb_pwrite_reg (.CLK(pclk), .D(c1_apb_pwrite_in), .QN(c1_apb_pwrite));
  DFFHQNx1_ASAP7_75t_R c1_presetn_reg (.CLK(pclk), .D(c1_presetn_in), .QN(c1_presetn));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_0_reg (.CLK(clk), .D(c1_rpt_tdata[0]), .QN(c1_rpt_tdata_0_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_1_reg (.CLK(clk), .D(c1_rpt_tdata[1]), .QN(c1_rpt_tdata_1_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_2_reg (.CLK(clk), .D(c1_rpt_tdata[2]), .QN(c1_rpt_tdata_2_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_3_reg (.CLK(clk), .D(c1_rpt_tdata[3]), .QN(c1_rpt_tdata_3_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_4_reg (.CLK(clk), .D(c1_rpt_tdata[4]), .QN(c1_rpt_tdata_4_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_5_reg (.CLK(clk), .D(c1_rpt_tdata[5]), .QN(c1_rpt_tdata_5_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_6_reg (.CLK(clk), .D(c1_rpt_tdata[6]), .QN(c1_rpt_tdata_6_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_7_reg (.CLK(clk), .D(c1_rpt_tdata[7]), .QN(c1_rpt_tdata_7_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_8_reg (.CLK(clk), .D(c1_rpt_tdata[8]), .QN(c1_rpt_tdata_8_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_9_reg (.CLK(clk), .D(c1_rpt_tdata[9]), .QN(c1_rpt_tdata_9_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_10_reg (.CLK(clk), .D(c1_rpt_tdata[10]), .QN(c1_rpt_tdata_10_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_11_reg (.CLK(clk), .D(c1_rpt_tdata[11]), .QN(c1_rpt_tdata_11_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_12_reg (.CLK(clk), .D(c1_rpt_tdata[12]), .QN(c1_rpt_tdata_12_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_13_reg (.CLK(clk), .D(c1_rpt_tdata[13]), .QN(c1_rpt_tdata_13_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_14_reg (.CLK(clk), .D(c1_rpt_tdata[14]), .QN(c1_rpt_tdata_14_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_15_reg (.CLK(clk), .D(c1_rpt_tdata[15]), .QN(c1_rpt_tdata_15_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_16_reg (.CLK(clk), .D(c1_rpt_tdata[16]), .QN(c1_rpt_tdata_16_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_17_reg (.CLK(clk), .D(c1_rpt_tdata[17]), .QN(c1_rpt_tdata_17_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_18_reg (.CLK(clk), .D(c1_rpt_tdata[18]), .QN(c1_rpt_tdata_18_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_19_reg (.CLK(clk), .D(c1_rpt_tdata[19]), .QN(c1_rpt_tdata_19_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_20_reg (.CLK(clk), .D(c1_rpt_tdata[20]), .QN(c1_rpt_tdata_20_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_21_reg (.CLK(clk), .D(c1_rpt_tdata[21]), .QN(c1_rpt_tdata_21_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_22_reg (.CLK(clk), .D(c1_rpt_tdata[22]), .QN(c1_rpt_tdata_22_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_23_reg (.CLK(clk), .D(c1_rpt_tdata[23]), .QN(c1_rpt_tdata_23_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_24_reg (.CLK(clk), .D(c1_rpt_tdata[24]), .QN(c1_rpt_tdata_24_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_25_reg (.CLK(clk), .D(c1_rpt_tdata[25]), .QN(c1_rpt_tdata_25_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_26_reg (.CLK(clk), .D(c1_rpt_tdata[26]), .QN(c1_rpt_tdata_26_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_27_reg (.CLK(clk), .D(c1_rpt_tdata[27]), .QN(c1_rpt_tdata_27_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_28_reg (.CLK(clk), .D(c1_rpt_tdata[28]), .QN(c1_rpt_tdata_28_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_29_reg (.CLK(clk), .D(c1_rpt_tdata[29]), .QN(c1_rpt_tdata_29_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_30_reg (.CLK(clk), .D(c1_rpt_tdata[30]), .QN(c1_rpt_tdata_30_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_31_reg (.CLK(clk), .D(c1_rpt_tdata[31]), .QN(c1_rpt_tdata_31_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_32_reg (.CLK(clk), .D(c1_rpt_tdata[32]), .QN(c1_rpt_tdata_32_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_33_reg (.CLK(clk), .D(c1_rpt_tdata[33]), .QN(c1_rpt_tdata_33_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_34_reg (.CLK(clk), .D(c1_rpt_tdata[34]), .QN(c1_rpt_tdata_34_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_35_reg (.CLK(clk), .D(c1_rpt_tdata[35]), .QN(c1_rpt_tdata_35_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_36_reg (.CLK(clk), .D(c1_rpt_tdata[36]), .QN(c1_rpt_tdata_36_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_37_reg (.CLK(clk), .D(c1_rpt_tdata[37]), .QN(c1_rpt_tdata_37_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_38_reg (.CLK(clk), .D(c1_rpt_tdata[38]), .QN(c1_rpt_tdata_38_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_39_reg (.CLK(clk), .D(c1_rpt_tdata[39]), .QN(c1_rpt_tdata_39_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_40_reg (.CLK(clk), .D(c1_rpt_tdata[40]), .QN(c1_rpt_tdata_40_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_41_reg (.CLK(clk), .D(c1_rpt_tdata[41]), .QN(c1_rpt_tdata_41_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_42_reg (.CLK(clk), .D(c1_rpt_tdata[42]), .QN(c1_rpt_tdata_42_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_43_reg (.CLK(clk), .D(c1_rpt_tdata[43]), .QN(c1_rpt_tdata_43_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_44_reg (.CLK(clk), .D(c1_rpt_tdata[44]), .QN(c1_rpt_tdata_44_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_45_reg (.CLK(clk), .D(c1_rpt_tdata[45]), .QN(c1_rpt_tdata_45_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_46_reg (.CLK(clk), .D(c1_rpt_tdata[46]), .QN(c1_rpt_tdata_46_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_47_reg (.CLK(clk), .D(c1_rpt_tdata[47]), .QN(c1_rpt_tdata_47_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_48_reg (.CLK(clk), .D(c1_rpt_tdata[48]), .QN(c1_rpt_tdata_48_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_49_reg (.CLK(clk), .D(c1_rpt_tdata[49]), .QN(c1_rpt_tdata_49_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_50_reg (.CLK(clk), .D(c1_rpt_tdata[50]), .QN(c1_rpt_tdata_50_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_51_reg (.CLK(clk), .D(c1_rpt_tdata[51]), .QN(c1_rpt_tdata_51_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_52_reg (.CLK(clk), .D(c1_rpt_tdata[52]), .QN(c1_rpt_tdata_52_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_53_reg (.CLK(clk), .D(c1_rpt_tdata[53]), .QN(c1_rpt_tdata_53_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_54_reg (.CLK(clk), .D(c1_rpt_tdata[54]), .QN(c1_rpt_tdata_54_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_55_reg (.CLK(clk), .D(c1_rpt_tdata[55]), .QN(c1_rpt_tdata_55_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_56_reg (.CLK(clk), .D(c1_rpt_tdata[56]), .QN(c1_rpt_tdata_56_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_57_reg (.CLK(clk), .D(c1_rpt_tdata[57]), .QN(c1_rpt_tdata_57_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_58_reg (.CLK(clk), .D(c1_rpt_tdata[58]), .QN(c1_rpt_tdata_58_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_59_reg (.CLK(clk), .D(c1_rpt_tdata[59]), .QN(c1_rpt_tdata_59_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_60_reg (.CLK(clk), .D(c1_rpt_tdata[60]), .QN(c1_rpt_tdata_60_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_61_reg (.CLK(clk), .D(c1_rpt_tdata[61]), .QN(c1_rpt_tdata_61_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_62_reg (.CLK(clk), .D(c1_rpt_tdata[62]), .QN(c1_rpt_tdata_62_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tdata_63_reg (.CLK(clk), .D(c1_rpt_tdata[63]), .QN(c1_rpt_tdata_63_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tlast_reg (.CLK(clk), .D(c1_rpt_tlast), .QN(c1_rpt_tlast_out));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tready_reg (.CLK(clk), .D(c1_rpt_tready_in), .QN(c1_rpt_tready));
  DFFHQNx1_ASAP7_75t_R c1_rpt_tvalid_reg (.CLK(clk), .D(c1_rpt_tvalid), .QN(c1_rpt_tvalid_out));
  DFFHQNx1_ASAP7_75t_R c1_rst_n_reg (.CLK(clk), .D(c1_rst_n_in), .QN(c1_rst_n));
  TIELOx1_ASAP7_75t_R c1_scan_en_tie (.L(c1_scan_en));
  DFFHQNx1_ASAP7_75t_R c1_scan_in_0_reg (.CLK(clk), .D(c1_scan_in_0_in), .QN(c1_scan_in[0]));
  DFFHQNx1_ASAP7_75t_R c1_scan_in_1_reg (.CLK(clk), .D(c1_scan_in_1_in), .QN(c1_scan_in[1]));
  DFFHQNx1_ASAP7_75t_R c1_scan_in_2_reg (.CLK(clk), .D(c1_scan_in_2_in), .QN(c1_scan_in[2]));
  DFFHQNx1_ASAP7_75t_R c1_scan_in_3_reg (.CLK(clk), .D(c1_scan_in_3_in), .QN(c1_scan_in[3]));
  DFFHQNx1_ASAP7_75t_R c1_scan_in_4_reg (.CLK(clk), .D(c1_scan_in_4_in), .QN(c1_scan_in[4]));
  DFFHQNx1_ASAP7_75t_R c1_scan_in_5_reg (.CLK(clk), .D(c1_scan_in_5_in), .QN(c1_scan_in[5]));
  DFFHQNx1_ASAP7_75t_R c1_scan_in_6_reg (.CLK(clk), .D(c1_scan_in_6_in), .QN(c1_scan_in[6]));
  DFFHQNx1_ASAP7_75t_R c1_scan_in_7_reg (.CLK(pclk), .D(c1_scan_in_7_in), .QN(c1_scan_in[7]));
  TIELOx1_ASAP7_75t_R c1_scan_mode_tie (.L(c1_scan_mode));
  DFFHQNx1_ASAP7_75t_R c1_scan_out_0_reg (.CLK(clk), .D(c1_scan_out[0]), .QN(c1_scan_out_0_out));
  DFFHQNx1_ASAP7_75t_R c1_scan_out_1_reg (.CLK(clk), .D(c1_scan_out[1]), .QN(c1_scan_out_1_out));
  DFFHQNx1_ASAP7_75t_R c1_scan_out_2_reg (.CLK(clk), .D(c1_scan_out[2]), .QN(c1_scan_out_2_out));
  DFFHQNx1_ASAP7_75t_R c1_scan_out_3_reg (.CLK(clk), .D(c1_scan_out[3]), .QN(c1_scan_out_3_out));
  DFFHQNx1_ASAP7_75t_R c1_scan_out_4_reg (.CLK(clk), .D(c1_scan_out[4]), .QN(c1_scan_out_4_out));
  DFFHQNx1_ASAP7_75t_R c1_scan_out_5_reg (.CLK(clk), .D(c1_scan_out[5]), .QN(c1_scan_out_5_out));
  DFFHQNx1_ASAP7_75t_R c1_scan_out_6_reg (.CLK(clk), .D(c1_scan_out[6]), .QN(c1_scan_out_6_out));
  DFFHQNx1_ASAP7_75t_R c1_scan_out_7_reg (.CLK(pclk), .D(c1_scan_out[7]), .QN(c1_scan_out_7_out));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_0_reg (.CLK(clk), .D(c1_srs_tdata_0_in), .QN(c1_srs_tdata[0]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_1_reg (.CLK(clk), .D(c1_srs_tdata_1_in), .QN(c1_srs_tdata[1]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_2_reg (.CLK(clk), .D(c1_srs_tdata_2_in), .QN(c1_srs_tdata[2]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_3_reg (.CLK(clk), .D(c1_srs_tdata_3_in), .QN(c1_srs_tdata[3]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_4_reg (.CLK(clk), .D(c1_srs_tdata_4_in), .QN(c1_srs_tdata[4]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_5_reg (.CLK(clk), .D(c1_srs_tdata_5_in), .QN(c1_srs_tdata[5]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_6_reg (.CLK(clk), .D(c1_srs_tdata_6_in), .QN(c1_srs_tdata[6]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_7_reg (.CLK(clk), .D(c1_srs_tdata_7_in), .QN(c1_srs_tdata[7]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_8_reg (.CLK(clk), .D(c1_srs_tdata_8_in), .QN(c1_srs_tdata[8]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_9_reg (.CLK(clk), .D(c1_srs_tdata_9_in), .QN(c1_srs_tdata[9]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_10_reg (.CLK(clk), .D(c1_srs_tdata_10_in), .QN(c1_srs_tdata[10]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_11_reg (.CLK(clk), .D(c1_srs_tdata_11_in), .QN(c1_srs_tdata[11]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_12_reg (.CLK(clk), .D(c1_srs_tdata_12_in), .QN(c1_srs_tdata[12]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_13_reg (.CLK(clk), .D(c1_srs_tdata_13_in), .QN(c1_srs_tdata[13]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_14_reg (.CLK(clk), .D(c1_srs_tdata_14_in), .QN(c1_srs_tdata[14]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_15_reg (.CLK(clk), .D(c1_srs_tdata_15_in), .QN(c1_srs_tdata[15]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_16_reg (.CLK(clk), .D(c1_srs_tdata_16_in), .QN(c1_srs_tdata[16]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_17_reg (.CLK(clk), .D(c1_srs_tdata_17_in), .QN(c1_srs_tdata[17]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_18_reg (.CLK(clk), .D(c1_srs_tdata_18_in), .QN(c1_srs_tdata[18]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_19_reg (.CLK(clk), .D(c1_srs_tdata_19_in), .QN(c1_srs_tdata[19]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_20_reg (.CLK(clk), .D(c1_srs_tdata_20_in), .QN(c1_srs_tdata[20]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_21_reg (.CLK(clk), .D(c1_srs_tdata_21_in), .QN(c1_srs_tdata[21]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_22_reg (.CLK(clk), .D(c1_srs_tdata_22_in), .QN(c1_srs_tdata[22]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_23_reg (.CLK(clk), .D(c1_srs_tdata_23_in), .QN(c1_srs_tdata[23]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_24_reg (.CLK(clk), .D(c1_srs_tdata_24_in), .QN(c1_srs_tdata[24]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_25_reg (.CLK(clk), .D(c1_srs_tdata_25_in), .QN(c1_srs_tdata[25]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_26_reg (.CLK(clk), .D(c1_srs_tdata_26_in), .QN(c1_srs_tdata[26]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_27_reg (.CLK(clk), .D(c1_srs_tdata_27_in), .QN(c1_srs_tdata[27]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_28_reg (.CLK(clk), .D(c1_srs_tdata_28_in), .QN(c1_srs_tdata[28]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_29_reg (.CLK(clk), .D(c1_srs_tdata_29_in), .QN(c1_srs_tdata[29]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_30_reg (.CLK(clk), .D(c1_srs_tdata_30_in), .QN(c1_srs_tdata[30]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_31_reg (.CLK(clk), .D(c1_srs_tdata_31_in), .QN(c1_srs_tdata[31]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_32_reg (.CLK(clk), .D(c1_srs_tdata_32_in), .QN(c1_srs_tdata[32]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_33_reg (.CLK(clk), .D(c1_srs_tdata_33_in), .QN(c1_srs_tdata[33]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_34_reg (.CLK(clk), .D(c1_srs_tdata_34_in), .QN(c1_srs_tdata[34]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_35_reg (.CLK(clk), .D(c1_srs_tdata_35_in), .QN(c1_srs_tdata[35]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_36_reg (.CLK(clk), .D(c1_srs_tdata_36_in), .QN(c1_srs_tdata[36]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_37_reg (.CLK(clk), .D(c1_srs_tdata_37_in), .QN(c1_srs_tdata[37]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_38_reg (.CLK(clk), .D(c1_srs_tdata_38_in), .QN(c1_srs_tdata[38]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_39_reg (.CLK(clk), .D(c1_srs_tdata_39_in), .QN(c1_srs_tdata[39]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_40_reg (.CLK(clk), .D(c1_srs_tdata_40_in), .QN(c1_srs_tdata[40]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_41_reg (.CLK(clk), .D(c1_srs_tdata_41_in), .QN(c1_srs_tdata[41]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_42_reg (.CLK(clk), .D(c1_srs_tdata_42_in), .QN(c1_srs_tdata[42]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_43_reg (.CLK(clk), .D(c1_srs_tdata_43_in), .QN(c1_srs_tdata[43]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_44_reg (.CLK(clk), .D(c1_srs_tdata_44_in), .QN(c1_srs_tdata[44]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_45_reg (.CLK(clk), .D(c1_srs_tdata_45_in), .QN(c1_srs_tdata[45]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_46_reg (.CLK(clk), .D(c1_srs_tdata_46_in), .QN(c1_srs_tdata[46]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_47_reg (.CLK(clk), .D(c1_srs_tdata_47_in), .QN(c1_srs_tdata[47]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_48_reg (.CLK(clk), .D(c1_srs_tdata_48_in), .QN(c1_srs_tdata[48]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_49_reg (.CLK(clk), .D(c1_srs_tdata_49_in), .QN(c1_srs_tdata[49]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_50_reg (.CLK(clk), .D(c1_srs_tdata_50_in), .QN(c1_srs_tdata[50]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_51_reg (.CLK(clk), .D(c1_srs_tdata_51_in), .QN(c1_srs_tdata[51]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_52_reg (.CLK(clk), .D(c1_srs_tdata_52_in), .QN(c1_srs_tdata[52]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_53_reg (.CLK(clk), .D(c1_srs_tdata_53_in), .QN(c1_srs_tdata[53]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_54_reg (.CLK(clk), .D(c1_srs_tdata_54_in), .QN(c1_srs_tdata[54]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_55_reg (.CLK(clk), .D(c1_srs_tdata_55_in), .QN(c1_srs_tdata[55]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_56_reg (.CLK(clk), .D(c1_srs_tdata_56_in), .QN(c1_srs_tdata[56]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_57_reg (.CLK(clk), .D(c1_srs_tdata_57_in), .QN(c1_srs_tdata[57]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_58_reg (.CLK(clk), .D(c1_srs_tdata_58_in), .QN(c1_srs_tdata[58]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_59_reg (.CLK(clk), .D(c1_srs_tdata_59_in), .QN(c1_srs_tdata[59]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_60_reg (.CLK(clk), .D(c1_srs_tdata_60_in), .QN(c1_srs_tdata[60]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_61_reg (.CLK(clk), .D(c1_srs_tdata_61_in), .QN(c1_srs_tdata[61]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_62_reg (.CLK(clk), .D(c1_srs_tdata_62_in), .QN(c1_srs_tdata[62]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_63_reg (.CLK(clk), .D(c1_srs_tdata_63_in), .QN(c1_srs_tdata[63]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_64_reg (.CLK(clk), .D(c1_srs_tdata_64_in), .QN(c1_srs_tdata[64]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_65_reg (.CLK(clk), .D(c1_srs_tdata_65_in), .QN(c1_srs_tdata[65]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_66_reg (.CLK(clk), .D(c1_srs_tdata_66_in), .QN(c1_srs_tdata[66]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_67_reg (.CLK(clk), .D(c1_srs_tdata_67_in), .QN(c1_srs_tdata[67]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_68_reg (.CLK(clk), .D(c1_srs_tdata_68_in), .QN(c1_srs_tdata[68]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_69_reg (.CLK(clk), .D(c1_srs_tdata_69_in), .QN(c1_srs_tdata[69]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_70_reg (.CLK(clk), .D(c1_srs_tdata_70_in), .QN(c1_srs_tdata[70]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_71_reg (.CLK(clk), .D(c1_srs_tdata_71_in), .QN(c1_srs_tdata[71]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_72_reg (.CLK(clk), .D(c1_srs_tdata_72_in), .QN(c1_srs_tdata[72]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_73_reg (.CLK(clk), .D(c1_srs_tdata_73_in), .QN(c1_srs_tdata[73]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_74_reg (.CLK(clk), .D(c1_srs_tdata_74_in), .QN(c1_srs_tdata[74]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_75_reg (.CLK(clk), .D(c1_srs_tdata_75_in), .QN(c1_srs_tdata[75]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_76_reg (.CLK(clk), .D(c1_srs_tdata_76_in), .QN(c1_srs_tdata[76]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_77_reg (.CLK(clk), .D(c1_srs_tdata_77_in), .QN(c1_srs_tdata[77]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_78_reg (.CLK(clk), .D(c1_srs_tdata_78_in), .QN(c1_srs_tdata[78]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_79_reg (.CLK(clk), .D(c1_srs_tdata_79_in), .QN(c1_srs_tdata[79]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_80_reg (.CLK(clk), .D(c1_srs_tdata_80_in), .QN(c1_srs_tdata[80]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_81_reg (.CLK(clk), .D(c1_srs_tdata_81_in), .QN(c1_srs_tdata[81]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_82_reg (.CLK(clk), .D(c1_srs_tdata_82_in), .QN(c1_srs_tdata[82]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_83_reg (.CLK(clk), .D(c1_srs_tdata_83_in), .QN(c1_srs_tdata[83]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_84_reg (.CLK(clk), .D(c1_srs_tdata_84_in), .QN(c1_srs_tdata[84]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_85_reg (.CLK(clk), .D(c1_srs_tdata_85_in), .QN(c1_srs_tdata[85]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_86_reg (.CLK(clk), .D(c1_srs_tdata_86_in), .QN(c1_srs_tdata[86]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_87_reg (.CLK(clk), .D(c1_srs_tdata_87_in), .QN(c1_srs_tdata[87]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_88_reg (.CLK(clk), .D(c1_srs_tdata_88_in), .QN(c1_srs_tdata[88]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_89_reg (.CLK(clk), .D(c1_srs_tdata_89_in), .QN(c1_srs_tdata[89]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_90_reg (.CLK(clk), .D(c1_srs_tdata_90_in), .QN(c1_srs_tdata[90]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_91_reg (.CLK(clk), .D(c1_srs_tdata_91_in), .QN(c1_srs_tdata[91]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_92_reg (.CLK(clk), .D(c1_srs_tdata_92_in), .QN(c1_srs_tdata[92]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_93_reg (.CLK(clk), .D(c1_srs_tdata_93_in), .QN(c1_srs_tdata[93]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_94_reg (.CLK(clk), .D(c1_srs_tdata_94_in), .QN(c1_srs_tdata[94]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_95_reg (.CLK(clk), .D(c1_srs_tdata_95_in), .QN(c1_srs_tdata[95]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_96_reg (.CLK(clk), .D(c1_srs_tdata_96_in), .QN(c1_srs_tdata[96]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_97_reg (.CLK(clk), .D(c1_srs_tdata_97_in), .QN(c1_srs_tdata[97]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_98_reg (.CLK(clk), .D(c1_srs_tdata_98_in), .QN(c1_srs_tdata[98]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_99_reg (.CLK(clk), .D(c1_srs_tdata_99_in), .QN(c1_srs_tdata[99]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_100_reg (.CLK(clk), .D(c1_srs_tdata_100_in), .QN(c1_srs_tdata[100]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_101_reg (.CLK(clk), .D(c1_srs_tdata_101_in), .QN(c1_srs_tdata[101]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_102_reg (.CLK(clk), .D(c1_srs_tdata_102_in), .QN(c1_srs_tdata[102]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_103_reg (.CLK(clk), .D(c1_srs_tdata_103_in), .QN(c1_srs_tdata[103]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_104_reg (.CLK(clk), .D(c1_srs_tdata_104_in), .QN(c1_srs_tdata[104]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_105_reg (.CLK(clk), .D(c1_srs_tdata_105_in), .QN(c1_srs_tdata[105]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_106_reg (.CLK(clk), .D(c1_srs_tdata_106_in), .QN(c1_srs_tdata[106]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_107_reg (.CLK(clk), .D(c1_srs_tdata_107_in), .QN(c1_srs_tdata[107]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_108_reg (.CLK(clk), .D(c1_srs_tdata_108_in), .QN(c1_srs_tdata[108]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_109_reg (.CLK(clk), .D(c1_srs_tdata_109_in), .QN(c1_srs_tdata[109]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_110_reg (.CLK(clk), .D(c1_srs_tdata_110_in), .QN(c1_srs_tdata[110]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_111_reg (.CLK(clk), .D(c1_srs_tdata_111_in), .QN(c1_srs_tdata[111]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_112_reg (.CLK(clk), .D(c1_srs_tdata_112_in), .QN(c1_srs_tdata[112]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_113_reg (.CLK(clk), .D(c1_srs_tdata_113_in), .QN(c1_srs_tdata[113]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_114_reg (.CLK(clk), .D(c1_srs_tdata_114_in), .QN(c1_srs_tdata[114]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_115_reg (.CLK(clk), .D(c1_srs_tdata_115_in), .QN(c1_srs_tdata[115]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_116_reg (.CLK(clk), .D(c1_srs_tdata_116_in), .QN(c1_srs_tdata[116]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_117_reg (.CLK(clk), .D(c1_srs_tdata_117_in), .QN(c1_srs_tdata[117]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_118_reg (.CLK(clk), .D(c1_srs_tdata_118_in), .QN(c1_srs_tdata[118]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_119_reg (.CLK(clk), .D(c1_srs_tdata_119_in), .QN(c1_srs_tdata[119]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_120_reg (.CLK(clk), .D(c1_srs_tdata_120_in), .QN(c1_srs_tdata[120]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_121_reg (.CLK(clk), .D(c1_srs_tdata_121_in), .QN(c1_srs_tdata[121]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_122_reg (.CLK(clk), .D(c1_srs_tdata_122_in), .QN(c1_srs_tdata[122]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_123_reg (.CLK(clk), .D(c1_srs_tdata_123_in), .QN(c1_srs_tdata[123]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_124_reg (.CLK(clk), .D(c1_srs_tdata_124_in), .QN(c1_srs_tdata[124]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_125_reg (.CLK(clk), .D(c1_srs_tdata_125_in), .QN(c1_srs_tdata[125]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_126_reg (.CLK(clk), .D(c1_srs_tdata_126_in), .QN(c1_srs_tdata[126]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tdata_127_reg (.CLK(clk), .D(c1_srs_tdata_127_in), .QN(c1_srs_tdata[127]));
  DFFHQNx1_ASAP7_75t_R c1_srs_tlast_reg (.CLK(clk), .D(c1_srs_tlast_in), .QN(c1_srs_tlast));
  DFFHQNx1_ASAP7_75t_R c1_srs_tready_reg (.CLK(clk), .D(c1_srs_tready), .QN(c1_srs_tready_out));
  DFFHQNx1_ASAP7_75t_R c1_srs_tvalid_reg (.CLK(clk), .D(c1_srs_tvalid_in), .QN(c1_srs_tvalid));

  bfw_engine u_bfw1 (
      .apb_paddr(c1_apb_paddr),
      .apb_penable(c1_apb_penable),
      .apb_prdata(c1_apb_prdata),
      .apb_pready(c1_apb_pready),
      .apb_psel(c1_apb_psel),
      .apb_pslverr(c1_apb_pslverr),
      .apb_pwdata(c1_apb_pwdata),
      .apb_pwrite(c1_apb_pwrite),
      .clk(clk),
      .pclk(pclk),
      .presetn(c1_presetn),
      .rpt_tdata(c1_rpt_tdata),
      .rpt_tlast(c1_rpt_tlast),
      .rpt_tready(c1_rpt_tready),
      .rpt_tvalid(c1_rpt_tvalid),
      .rst_n(c1_rst_n),
      .scan_en(c1_scan_en),
      .scan_in(c1_scan_in),
      .scan_mode(c1_scan_mode),
      .scan_out(c1_scan_out),
      .srs_tdata(c1_srs_tdata),
      .srs_tlast(c1_srs_tlast),
      .srs_tready(c1_srs_tready),
      .srs_tvalid(c1_srs_tvalid));

  // COPY 2
  wire [11:0] c2_apb_paddr;
  wire c2_apb_penable;
  wire [31:0] c2_apb_prdata;
  wire c2_apb_pready;
  wire c2_apb_psel;
  wire c2_apb_pslverr;
  wire [31:0] c2_apb_pwdata;
  wire c2_apb_pwrite;
  wire c2_presetn;
  wire [63:0] c2_rpt_tdata;
  wire c2_rpt_tlast;
  wire c2_rpt_tready;
  wire c2_rpt_tvalid;
  wire c2_rst_n;
  wire c2_scan_en;
  wire [7:0] c2_scan_in;
  wire c2_scan_mode;
  wire [7:0] c2_scan_out;
  wire [127:0] c2_srs_tdata;
  wire c2_srs_tlast;
  wire c2_srs_tready;
  wire c2_srs_tvalid;

  DFFHQNx1_ASAP7_75t_R c2_apb_paddr_2_reg (.CLK(pclk), .D(c2_apb_paddr_2_in), .QN(c2_apb_paddr[2]));
  DFFHQNx1_ASAP7_75t_R c2_apb_paddr_3_reg (.CLK(pclk), .D(c2_apb_paddr_3_in), .QN(c2_apb_paddr[3]));
  DFFHQNx1_ASAP7_75t_R c2_apb_paddr_4_reg (.CLK(pclk), .D(c2_apb_paddr_4_in), .QN(c2_apb_paddr[4]));
  DFFHQNx1_ASAP7_75t_R c2_apb_paddr_5_reg (.CLK(pclk), .D(c2_apb_paddr_5_in), .QN(c2_apb_paddr[5]));
  DFFHQNx1_ASAP7_75t_R c2_apb_paddr_6_reg (.CLK(pclk), .D(c2_apb_paddr_6_in), .QN(c2_apb_paddr[6]));
  DFFHQNx1_ASAP7_75t_R c2_apb_paddr_7_reg (.CLK(pclk), .D(c2_apb_paddr_7_in), .QN(c2_apb_paddr[7]));
  DFFHQNx1_ASAP7_75t_R c2_apb_paddr_8_reg (.CLK(pclk), .D(c2_apb_paddr_8_in), .QN(c2_apb_paddr[8]));
  DFFHQNx1_ASAP7_75t_R c2_apb_paddr_9_reg (.CLK(pclk), .D(c2_apb_paddr_9_in), .QN(c2_apb_paddr[9]));
  DFFHQNx1_ASAP7_75t_R c2_apb_paddr_10_reg (.CLK(pclk), .D(c2_apb_paddr_10_in), .QN(c2_apb_paddr[10]));
  DFFHQNx1_ASAP7_75t_R c2_apb_paddr_11_reg (.CLK(pclk), .D(c2_apb_paddr_11_in), .QN(c2_apb_paddr[11]));
  DFFHQNx1_ASAP7_75t_R c2_apb_penable_reg (.CLK(pclk), .D(c2_apb_penable_in), .QN(c2_apb_penable));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_0_reg (.CLK(pclk), .D(c2_apb_prdata[0]), .QN(c2_apb_prdata_0_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_1_reg (.CLK(pclk), .D(c2_apb_prdata[1]), .QN(c2_apb_prdata_1_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_2_reg (.CLK(pclk), .D(c2_apb_prdata[2]), .QN(c2_apb_prdata_2_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_3_reg (.CLK(pclk), .D(c2_apb_prdata[3]), .QN(c2_apb_prdata_3_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_4_reg (.CLK(pclk), .D(c2_apb_prdata[4]), .QN(c2_apb_prdata_4_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_5_reg (.CLK(pclk), .D(c2_apb_prdata[5]), .QN(c2_apb_prdata_5_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_6_reg (.CLK(pclk), .D(c2_apb_prdata[6]), .QN(c2_apb_prdata_6_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_7_reg (.CLK(pclk), .D(c2_apb_prdata[7]), .QN(c2_apb_prdata_7_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_8_reg (.CLK(pclk), .D(c2_apb_prdata[8]), .QN(c2_apb_prdata_8_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_9_reg (.CLK(pclk), .D(c2_apb_prdata[9]), .QN(c2_apb_prdata_9_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_10_reg (.CLK(pclk), .D(c2_apb_prdata[10]), .QN(c2_apb_prdata_10_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_11_reg (.CLK(pclk), .D(c2_apb_prdata[11]), .QN(c2_apb_prdata_11_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_12_reg (.CLK(pclk), .D(c2_apb_prdata[12]), .QN(c2_apb_prdata_12_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_13_reg (.CLK(pclk), .D(c2_apb_prdata[13]), .QN(c2_apb_prdata_13_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_14_reg (.CLK(pclk), .D(c2_apb_prdata[14]), .QN(c2_apb_prdata_14_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_15_reg (.CLK(pclk), .D(c2_apb_prdata[15]), .QN(c2_apb_prdata_15_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_16_reg (.CLK(pclk), .D(c2_apb_prdata[16]), .QN(c2_apb_prdata_16_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_17_reg (.CLK(pclk), .D(c2_apb_prdata[17]), .QN(c2_apb_prdata_17_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_18_reg (.CLK(pclk), .D(c2_apb_prdata[18]), .QN(c2_apb_prdata_18_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_19_reg (.CLK(pclk), .D(c2_apb_prdata[19]), .QN(c2_apb_prdata_19_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_20_reg (.CLK(pclk), .D(c2_apb_prdata[20]), .QN(c2_apb_prdata_20_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_21_reg (.CLK(pclk), .D(c2_apb_prdata[21]), .QN(c2_apb_prdata_21_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_22_reg (.CLK(pclk), .D(c2_apb_prdata[22]), .QN(c2_apb_prdata_22_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_23_reg (.CLK(pclk), .D(c2_apb_prdata[23]), .QN(c2_apb_prdata_23_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_24_reg (.CLK(pclk), .D(c2_apb_prdata[24]), .QN(c2_apb_prdata_24_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_25_reg (.CLK(pclk), .D(c2_apb_prdata[25]), .QN(c2_apb_prdata_25_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_26_reg (.CLK(pclk), .D(c2_apb_prdata[26]), .QN(c2_apb_prdata_26_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_27_reg (.CLK(pclk), .D(c2_apb_prdata[27]), .QN(c2_apb_prdata_27_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_28_reg (.CLK(pclk), .D(c2_apb_prdata[28]), .QN(c2_apb_prdata_28_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_29_reg (.CLK(pclk), .D(c2_apb_prdata[29]), .QN(c2_apb_prdata_29_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_30_reg (.CLK(pclk), .D(c2_apb_prdata[30]), .QN(c2_apb_prdata_30_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_prdata_31_reg (.CLK(pclk), .D(c2_apb_prdata[31]), .QN(c2_apb_prdata_31_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_pready_reg (.CLK(pclk), .D(c2_apb_pready), .QN(c2_apb_pready_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_psel_reg (.CLK(pclk), .D(c2_apb_psel_in), .QN(c2_apb_psel));
  DFFHQNx1_ASAP7_75t_R c2_apb_pslverr_reg (.CLK(pclk), .D(c2_apb_pslverr), .QN(c2_apb_pslverr_out));
  DFFHQNx1_ASAP7_75t_R c2_apb_pwdata_0_reg (.CLK(pclk), .D(c2_apb_pwdata_0_in), .QN(c2_apb_pwdata[0]));
  DFFHQNx1_ASAP7_75t_R c2_apb_pwdata_1_reg (.CLK(pclk), .D(c2_apb_pwdata_1_in), .QN(c2_apb_pwdata[1]));
  DFFHQNx1_ASAP7_75t_R c2_apb_pwdata_4_reg (.CLK(pclk), .D(c2_apb_pwdata_4_in), .QN(c2_apb_pwdata[4]));
  DFFHQNx1_ASAP7_75t_R c2_apb_pwdata_5_reg (.CLK(pclk), .D(c2_apb_pwdata_5_in), .QN(c2_apb_pwdata[5]));
  DFFHQNx1_ASAP7_75t_R c2_apb_pwdata_6_reg (.CLK(pclk), .D(c2_apb_pwdata_6_in), .QN(c2_apb_pwdata[6]));
  DFFHQNx1_ASAP7_75t_R c2_apb_pwdata_8_reg (.CLK(pclk), .D(c2_apb_pwdata_8_in), .QN(c2_apb_pwdata[8]));
  DFFHQNx1_ASAP7_75t_R c2_apb_pwdata_9_reg (.CLK(pclk), .D(c2_apb_pwdata_9_in), .QN(c2_apb_pwdata[9]));
  DFFHQNx1_ASAP7_75t_R c2_apb_pwdata_10_reg (.CLK(pclk), .D(c2_apb_pwdata_10_in), .QN(c2_apb_pwdata[10]));
  DFFHQNx1_ASAP7_75t_R c2_apb_pwdata_11_reg (.CLK(pclk), .D(c2_apb_pwdata_11_in), .QN(c2_apb_pwdata[11]));
  DFFHQNx1_ASAP7_75t_R c2_apb_pwdata_12_reg (.CLK(pclk), .D(c2_apb_pwdata_12_in), .QN(c2_apb_pwdata[12]));
  DFFHQNx1_ASAP7_75t_R c2_apb_pwdata_13_reg (.CLK(pclk), .D(c2_apb_pwdata_13_in), .QN(c2_apb_pwdata[13]));
  DFFHQNx1_ASAP7_75t_R c2_apb_pwrite_reg (.CLK(pclk), .D(c2_apb_pwrite_in), .QN(c2_apb_pwrite));
  DFFHQNx1_ASAP7_75t_R c2_presetn_reg (.CLK(pclk), .D(c2_presetn_in), .QN(c2_presetn));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_0_reg (.CLK(clk), .D(c2_rpt_tdata[0]), .QN(c2_rpt_tdata_0_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_1_reg (.CLK(clk), .D(c2_rpt_tdata[1]), .QN(c2_rpt_tdata_1_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_2_reg (.CLK(clk), .D(c2_rpt_tdata[2]), .QN(c2_rpt_tdata_2_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_3_reg (.CLK(clk), .D(c2_rpt_tdata[3]), .QN(c2_rpt_tdata_3_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_4_reg (.CLK(clk), .D(c2_rpt_tdata[4]), .QN(c2_rpt_tdata_4_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_5_reg (.CLK(clk), .D(c2_rpt_tdata[5]), .QN(c2_rpt_tdata_5_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_6_reg (.CLK(clk), .D(c2_rpt_tdata[6]), .QN(c2_rpt_tdata_6_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_7_reg (.CLK(clk), .D(c2_rpt_tdata[7]), .QN(c2_rpt_tdata_7_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_8_reg (.CLK(clk), .D(c2_rpt_tdata[8]), .QN(c2_rpt_tdata_8_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_9_reg (.CLK(clk), .D(c2_rpt_tdata[9]), .QN(c2_rpt_tdata_9_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_10_reg (.CLK(clk), .D(c2_rpt_tdata[10]), .QN(c2_rpt_tdata_10_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_11_reg (.CLK(clk), .D(c2_rpt_tdata[11]), .QN(c2_rpt_tdata_11_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_12_reg (.CLK(clk), .D(c2_rpt_tdata[12]), .QN(c2_rpt_tdata_12_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_13_reg (.CLK(clk), .D(c2_rpt_tdata[13]), .QN(c2_rpt_tdata_13_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_14_reg (.CLK(clk), .D(c2_rpt_tdata[14]), .QN(c2_rpt_tdata_14_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_15_reg (.CLK(clk), .D(c2_rpt_tdata[15]), .QN(c2_rpt_tdata_15_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_16_reg (.CLK(clk), .D(c2_rpt_tdata[16]), .QN(c2_rpt_tdata_16_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_17_reg (.CLK(clk), .D(c2_rpt_tdata[17]), .QN(c2_rpt_tdata_17_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_18_reg (.CLK(clk), .D(c2_rpt_tdata[18]), .QN(c2_rpt_tdata_18_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_19_reg (.CLK(clk), .D(c2_rpt_tdata[19]), .QN(c2_rpt_tdata_19_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_20_reg (.CLK(clk), .D(c2_rpt_tdata[20]), .QN(c2_rpt_tdata_20_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_21_reg (.CLK(clk), .D(c2_rpt_tdata[21]), .QN(c2_rpt_tdata_21_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_22_reg (.CLK(clk), .D(c2_rpt_tdata[22]), .QN(c2_rpt_tdata_22_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_23_reg (.CLK(clk), .D(c2_rpt_tdata[23]), .QN(c2_rpt_tdata_23_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_24_reg (.CLK(clk), .D(c2_rpt_tdata[24]), .QN(c2_rpt_tdata_24_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_25_reg (.CLK(clk), .D(c2_rpt_tdata[25]), .QN(c2_rpt_tdata_25_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_26_reg (.CLK(clk), .D(c2_rpt_tdata[26]), .QN(c2_rpt_tdata_26_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_27_reg (.CLK(clk), .D(c2_rpt_tdata[27]), .QN(c2_rpt_tdata_27_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_28_reg (.CLK(clk), .D(c2_rpt_tdata[28]), .QN(c2_rpt_tdata_28_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_29_reg (.CLK(clk), .D(c2_rpt_tdata[29]), .QN(c2_rpt_tdata_29_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_30_reg (.CLK(clk), .D(c2_rpt_tdata[30]), .QN(c2_rpt_tdata_30_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_31_reg (.CLK(clk), .D(c2_rpt_tdata[31]), .QN(c2_rpt_tdata_31_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_32_reg (.CLK(clk), .D(c2_rpt_tdata[32]), .QN(c2_rpt_tdata_32_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_33_reg (.CLK(clk), .D(c2_rpt_tdata[33]), .QN(c2_rpt_tdata_33_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_34_reg (.CLK(clk), .D(c2_rpt_tdata[34]), .QN(c2_rpt_tdata_34_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_35_reg (.CLK(clk), .D(c2_rpt_tdata[35]), .QN(c2_rpt_tdata_35_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_36_reg (.CLK(clk), .D(c2_rpt_tdata[36]), .QN(c2_rpt_tdata_36_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_37_reg (.CLK(clk), .D(c2_rpt_tdata[37]), .QN(c2_rpt_tdata_37_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_38_reg (.CLK(clk), .D(c2_rpt_tdata[38]), .QN(c2_rpt_tdata_38_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_39_reg (.CLK(clk), .D(c2_rpt_tdata[39]), .QN(c2_rpt_tdata_39_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_40_reg (.CLK(clk), .D(c2_rpt_tdata[40]), .QN(c2_rpt_tdata_40_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_41_reg (.CLK(clk), .D(c2_rpt_tdata[41]), .QN(c2_rpt_tdata_41_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_42_reg (.CLK(clk), .D(c2_rpt_tdata[42]), .QN(c2_rpt_tdata_42_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_43_reg (.CLK(clk), .D(c2_rpt_tdata[43]), .QN(c2_rpt_tdata_43_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_44_reg (.CLK(clk), .D(c2_rpt_tdata[44]), .QN(c2_rpt_tdata_44_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_45_reg (.CLK(clk), .D(c2_rpt_tdata[45]), .QN(c2_rpt_tdata_45_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_46_reg (.CLK(clk), .D(c2_rpt_tdata[46]), .QN(c2_rpt_tdata_46_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_47_reg (.CLK(clk), .D(c2_rpt_tdata[47]), .QN(c2_rpt_tdata_47_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_48_reg (.CLK(clk), .D(c2_rpt_tdata[48]), .QN(c2_rpt_tdata_48_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_49_reg (.CLK(clk), .D(c2_rpt_tdata[49]), .QN(c2_rpt_tdata_49_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_50_reg (.CLK(clk), .D(c2_rpt_tdata[50]), .QN(c2_rpt_tdata_50_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_51_reg (.CLK(clk), .D(c2_rpt_tdata[51]), .QN(c2_rpt_tdata_51_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_52_reg (.CLK(clk), .D(c2_rpt_tdata[52]), .QN(c2_rpt_tdata_52_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_53_reg (.CLK(clk), .D(c2_rpt_tdata[53]), .QN(c2_rpt_tdata_53_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_54_reg (.CLK(clk), .D(c2_rpt_tdata[54]), .QN(c2_rpt_tdata_54_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_55_reg (.CLK(clk), .D(c2_rpt_tdata[55]), .QN(c2_rpt_tdata_55_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_56_reg (.CLK(clk), .D(c2_rpt_tdata[56]), .QN(c2_rpt_tdata_56_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_57_reg (.CLK(clk), .D(c2_rpt_tdata[57]), .QN(c2_rpt_tdata_57_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_58_reg (.CLK(clk), .D(c2_rpt_tdata[58]), .QN(c2_rpt_tdata_58_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_59_reg (.CLK(clk), .D(c2_rpt_tdata[59]), .QN(c2_rpt_tdata_59_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_60_reg (.CLK(clk), .D(c2_rpt_tdata[60]), .QN(c2_rpt_tdata_60_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_61_reg (.CLK(clk), .D(c2_rpt_tdata[61]), .QN(c2_rpt_tdata_61_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_62_reg (.CLK(clk), .D(c2_rpt_tdata[62]), .QN(c2_rpt_tdata_62_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tdata_63_reg (.CLK(clk), .D(c2_rpt_tdata[63]), .QN(c2_rpt_tdata_63_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tlast_reg (.CLK(clk), .D(c2_rpt_tlast), .QN(c2_rpt_tlast_out));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tready_reg (.CLK(clk), .D(c2_rpt_tready_in), .QN(c2_rpt_tready));
  DFFHQNx1_ASAP7_75t_R c2_rpt_tvalid_reg (.CLK(clk), .D(c2_rpt_tvalid), .QN(c2_rpt_tvalid_out));
  DFFHQNx1_ASAP7_75t_R c2_rst_n_reg (.CLK(clk), .D(c2_rst_n_in), .QN(c2_rst_n));
  TIELOx1_ASAP7_75t_R c2_scan_en_tie (.L(c2_scan_en));
  DFFHQNx1_ASAP7_75t_R c2_scan_in_0_reg (.CLK(clk), .D(c2_scan_in_0_in), .QN(c2_scan_in[0]));
  DFFHQNx1_ASAP7_75t_R c2_scan_in_1_reg (.CLK(clk), .D(c2_scan_in_1_in), .QN(c2_scan_in[1]));
  DFFHQNx1_ASAP7_75t_R c2_scan_in_2_reg (.CLK(clk), .D(c2_scan_in_2_in), .QN(c2_scan_in[2]));
  DFFHQNx1_ASAP7_75t_R c2_scan_in_3_reg (.CLK(clk), .D(c2_scan_in_3_in), .QN(c2_scan_in[3]));
  DFFHQNx1_ASAP7_75t_R c2_scan_in_4_reg (.CLK(clk), .D(c2_scan_in_4_in), .QN(c2_scan_in[4]));
  DFFHQNx1_ASAP7_75t_R c2_scan_in_5_reg (.CLK(clk), .D(c2_scan_in_5_in), .QN(c2_scan_in[5]));
  DFFHQNx1_ASAP7_75t_R c2_scan_in_6_reg (.CLK(clk), .D(c2_scan_in_6_in), .QN(c2_scan_in[6]));
  DFFHQNx1_ASAP7_75t_R c2_scan_in_7_reg (.CLK(pclk), .D(c2_scan_in_7_in), .QN(c2_scan_in[7]));
  TIELOx1_ASAP7_75t_R c2_scan_mode_tie (.L(c2_scan_mode));
  DFFHQNx1_ASAP7_75t_R c2_scan_out_0_reg (.CLK(clk), .D(c2_scan_out[0]), .QN(c2_scan_out_0_out));
  DFFHQNx1_ASAP7_75t_R c2_scan_out_1_reg (.CLK(clk), .D(c2_scan_out[1]), .QN(c2_scan_out_1_out));
  DFFHQNx1_ASAP7_75t_R c2_scan_out_2_reg (.CLK(clk), .D(c2_scan_out[2]), .QN(c2_scan_out_2_out));
  DFFHQNx1_ASAP7_75t_R c2_scan_out_3_reg (.CLK(clk), .D(c2_scan_out[3]), .QN(c2_scan_out_3_out));
  DFFHQNx1_ASAP7_75t_R c2_scan_out_4_reg (.CLK(clk), .D(c2_scan_out[4]), .QN(c2_scan_out_4_out));
  DFFHQNx1_ASAP7_75t_R c2_scan_out_5_reg (.CLK(clk), .D(c2_scan_out[5]), .QN(c2_scan_out_5_out));
  DFFHQNx1_ASAP7_75t_R c2_scan_out_6_reg (.CLK(clk), .D(c2_scan_out[6]), .QN(c2_scan_out_6_out));
  DFFHQNx1_ASAP7_75t_R c2_scan_out_7_reg (.CLK(pclk), .D(c2_scan_out[7]), .QN(c2_scan_out_7_out));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_0_reg (.CLK(clk), .D(c2_srs_tdata_0_in), .QN(c2_srs_tdata[0]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_1_reg (.CLK(clk), .D(c2_srs_tdata_1_in), .QN(c2_srs_tdata[1]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_2_reg (.CLK(clk), .D(c2_srs_tdata_2_in), .QN(c2_srs_tdata[2]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_3_reg (.CLK(clk), .D(c2_srs_tdata_3_in), .QN(c2_srs_tdata[3]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_4_reg (.CLK(clk), .D(c2_srs_tdata_4_in), .QN(c2_srs_tdata[4]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_5_reg (.CLK(clk), .D(c2_srs_tdata_5_in), .QN(c2_srs_tdata[5]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_6_reg (.CLK(clk), .D(c2_srs_tdata_6_in), .QN(c2_srs_tdata[6]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_7_reg (.CLK(clk), .D(c2_srs_tdata_7_in), .QN(c2_srs_tdata[7]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_8_reg (.CLK(clk), .D(c2_srs_tdata_8_in), .QN(c2_srs_tdata[8]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_9_reg (.CLK(clk), .D(c2_srs_tdata_9_in), .QN(c2_srs_tdata[9]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_10_reg (.CLK(clk), .D(c2_srs_tdata_10_in), .QN(c2_srs_tdata[10]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_11_reg (.CLK(clk), .D(c2_srs_tdata_11_in), .QN(c2_srs_tdata[11]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_12_reg (.CLK(clk), .D(c2_srs_tdata_12_in), .QN(c2_srs_tdata[12]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_13_reg (.CLK(clk), .D(c2_srs_tdata_13_in), .QN(c2_srs_tdata[13]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_14_reg (.CLK(clk), .D(c2_srs_tdata_14_in), .QN(c2_srs_tdata[14]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_15_reg (.CLK(clk), .D(c2_srs_tdata_15_in), .QN(c2_srs_tdata[15]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_16_reg (.CLK(clk), .D(c2_srs_tdata_16_in), .QN(c2_srs_tdata[16]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_17_reg (.CLK(clk), .D(c2_srs_tdata_17_in), .QN(c2_srs_tdata[17]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_18_reg (.CLK(clk), .D(c2_srs_tdata_18_in), .QN(c2_srs_tdata[18]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_19_reg (.CLK(clk), .D(c2_srs_tdata_19_in), .QN(c2_srs_tdata[19]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_20_reg (.CLK(clk), .D(c2_srs_tdata_20_in), .QN(c2_srs_tdata[20]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_21_reg (.CLK(clk), .D(c2_srs_tdata_21_in), .QN(c2_srs_tdata[21]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_22_reg (.CLK(clk), .D(c2_srs_tdata_22_in), .QN(c2_srs_tdata[22]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_23_reg (.CLK(clk), .D(c2_srs_tdata_23_in), .QN(c2_srs_tdata[23]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_24_reg (.CLK(clk), .D(c2_srs_tdata_24_in), .QN(c2_srs_tdata[24]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_25_reg (.CLK(clk), .D(c2_srs_tdata_25_in), .QN(c2_srs_tdata[25]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_26_reg (.CLK(clk), .D(c2_srs_tdata_26_in), .QN(c2_srs_tdata[26]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_27_reg (.CLK(clk), .D(c2_srs_tdata_27_in), .QN(c2_srs_tdata[27]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_28_reg (.CLK(clk), .D(c2_srs_tdata_28_in), .QN(c2_srs_tdata[28]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_29_reg (.CLK(clk), .D(c2_srs_tdata_29_in), .QN(c2_srs_tdata[29]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_30_reg (.CLK(clk), .D(c2_srs_tdata_30_in), .QN(c2_srs_tdata[30]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_31_reg (.CLK(clk), .D(c2_srs_tdata_31_in), .QN(c2_srs_tdata[31]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_32_reg (.CLK(clk), .D(c2_srs_tdata_32_in), .QN(c2_srs_tdata[32]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_33_reg (.CLK(clk), .D(c2_srs_tdata_33_in), .QN(c2_srs_tdata[33]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_34_reg (.CLK(clk), .D(c2_srs_tdata_34_in), .QN(c2_srs_tdata[34]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_35_reg (.CLK(clk), .D(c2_srs_tdata_35_in), .QN(c2_srs_tdata[35]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_36_reg (.CLK(clk), .D(c2_srs_tdata_36_in), .QN(c2_srs_tdata[36]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_37_reg (.CLK(clk), .D(c2_srs_tdata_37_in), .QN(c2_srs_tdata[37]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_38_reg (.CLK(clk), .D(c2_srs_tdata_38_in), .QN(c2_srs_tdata[38]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_39_reg (.CLK(clk), .D(c2_srs_tdata_39_in), .QN(c2_srs_tdata[39]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_40_reg (.CLK(clk), .D(c2_srs_tdata_40_in), .QN(c2_srs_tdata[40]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_41_reg (.CLK(clk), .D(c2_srs_tdata_41_in), .QN(c2_srs_tdata[41]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_42_reg (.CLK(clk), .D(c2_srs_tdata_42_in), .QN(c2_srs_tdata[42]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_43_reg (.CLK(clk), .D(c2_srs_tdata_43_in), .QN(c2_srs_tdata[43]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_44_reg (.CLK(clk), .D(c2_srs_tdata_44_in), .QN(c2_srs_tdata[44]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_45_reg (.CLK(clk), .D(c2_srs_tdata_45_in), .QN(c2_srs_tdata[45]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_46_reg (.CLK(clk), .D(c2_srs_tdata_46_in), .QN(c2_srs_tdata[46]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_47_reg (.CLK(clk), .D(c2_srs_tdata_47_in), .QN(c2_srs_tdata[47]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_48_reg (.CLK(clk), .D(c2_srs_tdata_48_in), .QN(c2_srs_tdata[48]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_49_reg (.CLK(clk), .D(c2_srs_tdata_49_in), .QN(c2_srs_tdata[49]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_50_reg (.CLK(clk), .D(c2_srs_tdata_50_in), .QN(c2_srs_tdata[50]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_51_reg (.CLK(clk), .D(c2_srs_tdata_51_in), .QN(c2_srs_tdata[51]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_52_reg (.CLK(clk), .D(c2_srs_tdata_52_in), .QN(c2_srs_tdata[52]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_53_reg (.CLK(clk), .D(c2_srs_tdata_53_in), .QN(c2_srs_tdata[53]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_54_reg (.CLK(clk), .D(c2_srs_tdata_54_in), .QN(c2_srs_tdata[54]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_55_reg (.CLK(clk), .D(c2_srs_tdata_55_in), .QN(c2_srs_tdata[55]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_56_reg (.CLK(clk), .D(c2_srs_tdata_56_in), .QN(c2_srs_tdata[56]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_57_reg (.CLK(clk), .D(c2_srs_tdata_57_in), .QN(c2_srs_tdata[57]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_58_reg (.CLK(clk), .D(c2_srs_tdata_58_in), .QN(c2_srs_tdata[58]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_59_reg (.CLK(clk), .D(c2_srs_tdata_59_in), .QN(c2_srs_tdata[59]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_60_reg (.CLK(clk), .D(c2_srs_tdata_60_in), .QN(c2_srs_tdata[60]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_61_reg (.CLK(clk), .D(c2_srs_tdata_61_in), .QN(c2_srs_tdata[61]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_62_reg (.CLK(clk), .D(c2_srs_tdata_62_in), .QN(c2_srs_tdata[62]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_63_reg (.CLK(clk), .D(c2_srs_tdata_63_in), .QN(c2_srs_tdata[63]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_64_reg (.CLK(clk), .D(c2_srs_tdata_64_in), .QN(c2_srs_tdata[64]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_65_reg (.CLK(clk), .D(c2_srs_tdata_65_in), .QN(c2_srs_tdata[65]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_66_reg (.CLK(clk), .D(c2_srs_tdata_66_in), .QN(c2_srs_tdata[66]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_67_reg (.CLK(clk), .D(c2_srs_tdata_67_in), .QN(c2_srs_tdata[67]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_68_reg (.CLK(clk), .D(c2_srs_tdata_68_in), .QN(c2_srs_tdata[68]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_69_reg (.CLK(clk), .D(c2_srs_tdata_69_in), .QN(c2_srs_tdata[69]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_70_reg (.CLK(clk), .D(c2_srs_tdata_70_in), .QN(c2_srs_tdata[70]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_71_reg (.CLK(clk), .D(c2_srs_tdata_71_in), .QN(c2_srs_tdata[71]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_72_reg (.CLK(clk), .D(c2_srs_tdata_72_in), .QN(c2_srs_tdata[72]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_73_reg (.CLK(clk), .D(c2_srs_tdata_73_in), .QN(c2_srs_tdata[73]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_74_reg (.CLK(clk), .D(c2_srs_tdata_74_in), .QN(c2_srs_tdata[74]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_75_reg (.CLK(clk), .D(c2_srs_tdata_75_in), .QN(c2_srs_tdata[75]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_76_reg (.CLK(clk), .D(c2_srs_tdata_76_in), .QN(c2_srs_tdata[76]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_77_reg (.CLK(clk), .D(c2_srs_tdata_77_in), .QN(c2_srs_tdata[77]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_78_reg (.CLK(clk), .D(c2_srs_tdata_78_in), .QN(c2_srs_tdata[78]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_79_reg (.CLK(clk), .D(c2_srs_tdata_79_in), .QN(c2_srs_tdata[79]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_80_reg (.CLK(clk), .D(c2_srs_tdata_80_in), .QN(c2_srs_tdata[80]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_81_reg (.CLK(clk), .D(c2_srs_tdata_81_in), .QN(c2_srs_tdata[81]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_82_reg (.CLK(clk), .D(c2_srs_tdata_82_in), .QN(c2_srs_tdata[82]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_83_reg (.CLK(clk), .D(c2_srs_tdata_83_in), .QN(c2_srs_tdata[83]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_84_reg (.CLK(clk), .D(c2_srs_tdata_84_in), .QN(c2_srs_tdata[84]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_85_reg (.CLK(clk), .D(c2_srs_tdata_85_in), .QN(c2_srs_tdata[85]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_86_reg (.CLK(clk), .D(c2_srs_tdata_86_in), .QN(c2_srs_tdata[86]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_87_reg (.CLK(clk), .D(c2_srs_tdata_87_in), .QN(c2_srs_tdata[87]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_88_reg (.CLK(clk), .D(c2_srs_tdata_88_in), .QN(c2_srs_tdata[88]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_89_reg (.CLK(clk), .D(c2_srs_tdata_89_in), .QN(c2_srs_tdata[89]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_90_reg (.CLK(clk), .D(c2_srs_tdata_90_in), .QN(c2_srs_tdata[90]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_91_reg (.CLK(clk), .D(c2_srs_tdata_91_in), .QN(c2_srs_tdata[91]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_92_reg (.CLK(clk), .D(c2_srs_tdata_92_in), .QN(c2_srs_tdata[92]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_93_reg (.CLK(clk), .D(c2_srs_tdata_93_in), .QN(c2_srs_tdata[93]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_94_reg (.CLK(clk), .D(c2_srs_tdata_94_in), .QN(c2_srs_tdata[94]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_95_reg (.CLK(clk), .D(c2_srs_tdata_95_in), .QN(c2_srs_tdata[95]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_96_reg (.CLK(clk), .D(c2_srs_tdata_96_in), .QN(c2_srs_tdata[96]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_97_reg (.CLK(clk), .D(c2_srs_tdata_97_in), .QN(c2_srs_tdata[97]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_98_reg (.CLK(clk), .D(c2_srs_tdata_98_in), .QN(c2_srs_tdata[98]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_99_reg (.CLK(clk), .D(c2_srs_tdata_99_in), .QN(c2_srs_tdata[99]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_100_reg (.CLK(clk), .D(c2_srs_tdata_100_in), .QN(c2_srs_tdata[100]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_101_reg (.CLK(clk), .D(c2_srs_tdata_101_in), .QN(c2_srs_tdata[101]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_102_reg (.CLK(clk), .D(c2_srs_tdata_102_in), .QN(c2_srs_tdata[102]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_103_reg (.CLK(clk), .D(c2_srs_tdata_103_in), .QN(c2_srs_tdata[103]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_104_reg (.CLK(clk), .D(c2_srs_tdata_104_in), .QN(c2_srs_tdata[104]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_105_reg (.CLK(clk), .D(c2_srs_tdata_105_in), .QN(c2_srs_tdata[105]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_106_reg (.CLK(clk), .D(c2_srs_tdata_106_in), .QN(c2_srs_tdata[106]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_107_reg (.CLK(clk), .D(c2_srs_tdata_107_in), .QN(c2_srs_tdata[107]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_108_reg (.CLK(clk), .D(c2_srs_tdata_108_in), .QN(c2_srs_tdata[108]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_109_reg (.CLK(clk), .D(c2_srs_tdata_109_in), .QN(c2_srs_tdata[109]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_110_reg (.CLK(clk), .D(c2_srs_tdata_110_in), .QN(c2_srs_tdata[110]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_111_reg (.CLK(clk), .D(c2_srs_tdata_111_in), .QN(c2_srs_tdata[111]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_112_reg (.CLK(clk), .D(c2_srs_tdata_112_in), .QN(c2_srs_tdata[112]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_113_reg (.CLK(clk), .D(c2_srs_tdata_113_in), .QN(c2_srs_tdata[113]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_114_reg (.CLK(clk), .D(c2_srs_tdata_114_in), .QN(c2_srs_tdata[114]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_115_reg (.CLK(clk), .D(c2_srs_tdata_115_in), .QN(c2_srs_tdata[115]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_116_reg (.CLK(clk), .D(c2_srs_tdata_116_in), .QN(c2_srs_tdata[116]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_117_reg (.CLK(clk), .D(c2_srs_tdata_117_in), .QN(c2_srs_tdata[117]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_118_reg (.CLK(clk), .D(c2_srs_tdata_118_in), .QN(c2_srs_tdata[118]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_119_reg (.CLK(clk), .D(c2_srs_tdata_119_in), .QN(c2_srs_tdata[119]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_120_reg (.CLK(clk), .D(c2_srs_tdata_120_in), .QN(c2_srs_tdata[120]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_121_reg (.CLK(clk), .D(c2_srs_tdata_121_in), .QN(c2_srs_tdata[121]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_122_reg (.CLK(clk), .D(c2_srs_tdata_122_in), .QN(c2_srs_tdata[122]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_123_reg (.CLK(clk), .D(c2_srs_tdata_123_in), .QN(c2_srs_tdata[123]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_124_reg (.CLK(clk), .D(c2_srs_tdata_124_in), .QN(c2_srs_tdata[124]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_125_reg (.CLK(clk), .D(c2_srs_tdata_125_in), .QN(c2_srs_tdata[125]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_126_reg (.CLK(clk), .D(c2_srs_tdata_126_in), .QN(c2_srs_tdata[126]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tdata_127_reg (.CLK(clk), .D(c2_srs_tdata_127_in), .QN(c2_srs_tdata[127]));
  DFFHQNx1_ASAP7_75t_R c2_srs_tlast_reg (.CLK(clk), .D(c2_srs_tlast_in), .QN(c2_srs_tlast));
  DFFHQNx1_ASAP7_75t_R c2_srs_tready_reg (.CLK(clk), .D(c2_srs_tready), .QN(c2_srs_tready_out));
  DFFHQNx1_ASAP7_75t_R c2_srs_tvalid_reg (.CLK(clk), .D(c2_srs_tvalid_in), .QN(c2_srs_tvalid));

  bfw_engine u_bfw2 (
      .apb_paddr(c2_apb_paddr),
      .apb_penable(c2_apb_penable),
      .apb_prdata(c2_apb_prdata),
      .apb_pready(c2_apb_pready),
      .apb_psel(c2_apb_psel),
      .apb_pslverr(c2_apb_pslverr),
      .apb_pwdata(c2_apb_pwdata),
      .apb_pwrite(c2_apb_pwrite),
      .clk(clk),
      .pclk(pclk),
      .presetn(c2_presetn),
      .rpt_tdata(c2_rpt_tdata),
      .rpt_tlast(c2_rpt_tlast),
      .rpt_tready(c2_rpt_tready),
      .rpt_tvalid(c2_rpt_tvalid),
      .rst_n(c2_rst_n),
      .scan_en(c2_scan_en),
      .scan_in(c2_scan_in),
      .scan_mode(c2_scan_mode),
      .scan_out(c2_scan_out),
      .srs_tdata(c2_srs_tdata),
      .srs_tlast(c2_srs_tlast),
      .srs_tready(c2_srs_tready),
      .srs_tvalid(c2_srs_tvalid));

  // COPY 3
  wire [11:0] c3_apb_paddr;
  wire c3_apb_penable;
  wire [31:0] c3_apb_prdata;
  wire c3_apb_pready;
  wire c3_apb_psel;
  wire c3_apb_pslverr;
  wire [31:0] c3_apb_pwdata;
  wire c3_apb_pwrite;
  wire c3_presetn;
  wire [63:0] c3_rpt_tdata;
  wire c3_rpt_tlast;
  wire c3_rpt_tready;
  wire c3_rpt_tvalid;
  wire c3_rst_n;
  wire c3_scan_en;
  wire [7:0] c3_scan_in;
  wire c3_scan_mode;
  wire [7:0] c3_scan_out;
  wire [127:0] c3_srs_tdata;
  wire c3_srs_tlast;
  wire c3_srs_tready;
  wire c3_srs_tvalid;

  DFFHQNx1_ASAP7_75t_R c3_apb_paddr_2_reg (.CLK(pclk), .D(c3_apb_paddr_2_in), .QN(c3_apb_paddr[2]));
  DFFHQNx1_ASAP7_75t_R c3_apb_paddr_3_reg (.CLK(pclk), .D(c3_apb_paddr_3_in), .QN(c3_apb_paddr[3]));
  DFFHQNx1_ASAP7_75t_R c3_apb_paddr_4_reg (.CLK(pclk), .D(c3_apb_paddr_4_in), .QN(c3_apb_paddr[4]));
  DFFHQNx1_ASAP7_75t_R c3_apb_paddr_5_reg (.CLK(pclk), .D(c3_apb_paddr_5_in), .QN(c3_apb_paddr[5]));
  DFFHQNx1_ASAP7_75t_R c3_apb_paddr_6_reg (.CLK(pclk), .D(c3_apb_paddr_6_in), .QN(c3_apb_paddr[6]));
  DFFHQNx1_ASAP7_75t_R c3_apb_paddr_7_reg (.CLK(pclk), .D(c3_apb_paddr_7_in), .QN(c3_apb_paddr[7]));
  DFFHQNx1_ASAP7_75t_R c3_apb_paddr_8_reg (.CLK(pclk), .D(c3_apb_paddr_8_in), .QN(c3_apb_paddr[8]));
  DFFHQNx1_ASAP7_75t_R c3_apb_paddr_9_reg (.CLK(pclk), .D(c3_apb_paddr_9_in), .QN(c3_apb_paddr[9]));
  DFFHQNx1_ASAP7_75t_R c3_apb_paddr_10_reg (.CLK(pclk), .D(c3_apb_paddr_10_in), .QN(c3_apb_paddr[10]));
  DFFHQNx1_ASAP7_75t_R c3_apb_paddr_11_reg (.CLK(pclk), .D(c3_apb_paddr_11_in), .QN(c3_apb_paddr[11]));
  DFFHQNx1_ASAP7_75t_R c3_apb_penable_reg (.CLK(pclk), .D(c3_apb_penable_in), .QN(c3_apb_penable));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_0_reg (.CLK(pclk), .D(c3_apb_prdata[0]), .QN(c3_apb_prdata_0_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_1_reg (.CLK(pclk), .D(c3_apb_prdata[1]), .QN(c3_apb_prdata_1_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_2_reg (.CLK(pclk), .D(c3_apb_prdata[2]), .QN(c3_apb_prdata_2_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_3_reg (.CLK(pclk), .D(c3_apb_prdata[3]), .QN(c3_apb_prdata_3_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_4_reg (.CLK(pclk), .D(c3_apb_prdata[4]), .QN(c3_apb_prdata_4_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_5_reg (.CLK(pclk), .D(c3_apb_prdata[5]), .QN(c3_apb_prdata_5_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_6_reg (.CLK(pclk), .D(c3_apb_prdata[6]), .QN(c3_apb_prdata_6_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_7_reg (.CLK(pclk), .D(c3_apb_prdata[7]), .QN(c3_apb_prdata_7_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_8_reg (.CLK(pclk), .D(c3_apb_prdata[8]), .QN(c3_apb_prdata_8_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_9_reg (.CLK(pclk), .D(c3_apb_prdata[9]), .QN(c3_apb_prdata_9_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_10_reg (.CLK(pclk), .D(c3_apb_prdata[10]), .QN(c3_apb_prdata_10_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_11_reg (.CLK(pclk), .D(c3_apb_prdata[11]), .QN(c3_apb_prdata_11_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_12_reg (.CLK(pclk), .D(c3_apb_prdata[12]), .QN(c3_apb_prdata_12_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_13_reg (.CLK(pclk), .D(c3_apb_prdata[13]), .QN(c3_apb_prdata_13_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_14_reg (.CLK(pclk), .D(c3_apb_prdata[14]), .QN(c3_apb_prdata_14_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_15_reg (.CLK(pclk), .D(c3_apb_prdata[15]), .QN(c3_apb_prdata_15_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_16_reg (.CLK(pclk), .D(c3_apb_prdata[16]), .QN(c3_apb_prdata_16_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_17_reg (.CLK(pclk), .D(c3_apb_prdata[17]), .QN(c3_apb_prdata_17_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_18_reg (.CLK(pclk), .D(c3_apb_prdata[18]), .QN(c3_apb_prdata_18_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_19_reg (.CLK(pclk), .D(c3_apb_prdata[19]), .QN(c3_apb_prdata_19_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_20_reg (.CLK(pclk), .D(c3_apb_prdata[20]), .QN(c3_apb_prdata_20_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_21_reg (.CLK(pclk), .D(c3_apb_prdata[21]), .QN(c3_apb_prdata_21_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_22_reg (.CLK(pclk), .D(c3_apb_prdata[22]), .QN(c3_apb_prdata_22_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_23_reg (.CLK(pclk), .D(c3_apb_prdata[23]), .QN(c3_apb_prdata_23_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_24_reg (.CLK(pclk), .D(c3_apb_prdata[24]), .QN(c3_apb_prdata_24_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_25_reg (.CLK(pclk), .D(c3_apb_prdata[25]), .QN(c3_apb_prdata_25_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_26_reg (.CLK(pclk), .D(c3_apb_prdata[26]), .QN(c3_apb_prdata_26_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_27_reg (.CLK(pclk), .D(c3_apb_prdata[27]), .QN(c3_apb_prdata_27_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_28_reg (.CLK(pclk), .D(c3_apb_prdata[28]), .QN(c3_apb_prdata_28_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_29_reg (.CLK(pclk), .D(c3_apb_prdata[29]), .QN(c3_apb_prdata_29_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_30_reg (.CLK(pclk), .D(c3_apb_prdata[30]), .QN(c3_apb_prdata_30_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_prdata_31_reg (.CLK(pclk), .D(c3_apb_prdata[31]), .QN(c3_apb_prdata_31_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_pready_reg (.CLK(pclk), .D(c3_apb_pready), .QN(c3_apb_pready_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_psel_reg (.CLK(pclk), .D(c3_apb_psel_in), .QN(c3_apb_psel));
  DFFHQNx1_ASAP7_75t_R c3_apb_pslverr_reg (.CLK(pclk), .D(c3_apb_pslverr), .QN(c3_apb_pslverr_out));
  DFFHQNx1_ASAP7_75t_R c3_apb_pwdata_0_reg (.CLK(pclk), .D(c3_apb_pwdata_0_in), .QN(c3_apb_pwdata[0]));
  DFFHQNx1_ASAP7_75t_R c3_apb_pwdata_1_reg (.CLK(pclk), .D(c3_apb_pwdata_1_in), .QN(c3_apb_pwdata[1]));
  DFFHQNx1_ASAP7_75t_R c3_apb_pwdata_4_reg (.CLK(pclk), .D(c3_apb_pwdata_4_in), .QN(c3_apb_pwdata[4]));
  DFFHQNx1_ASAP7_75t_R c3_apb_pwdata_5_reg (.CLK(pclk), .D(c3_apb_pwdata_5_in), .QN(c3_apb_pwdata[5]));
  DFFHQNx1_ASAP7_75t_R c3_apb_pwdata_6_reg (.CLK(pclk), .D(c3_apb_pwdata_6_in), .QN(c3_apb_pwdata[6]));
  DFFHQNx1_ASAP7_75t_R c3_apb_pwdata_8_reg (.CLK(pclk), .D(c3_apb_pwdata_8_in), .QN(c3_apb_pwdata[8]));
  DFFHQNx1_ASAP7_75t_R c3_apb_pwdata_9_reg (.CLK(pclk), .D(c3_apb_pwdata_9_in), .QN(c3_apb_pwdata[9]));
  DFFHQNx1_ASAP7_75t_R c3_apb_pwdata_10_reg (.CLK(pclk), .D(c3_apb_pwdata_10_in), .QN(c3_apb_pwdata[10]));
  DFFHQNx1_ASAP7_75t_R c3_apb_pwdata_11_reg (.CLK(pclk), .D(c3_apb_pwdata_11_in), .QN(c3_apb_pwdata[11]));
  DFFHQNx1_ASAP7_75t_R c3_apb_pwdata_12_reg (.CLK(pclk), .D(c3_apb_pwdata_12_in), .QN(c3_apb_pwdata[12]));
  DFFHQNx1_ASAP7_75t_R c3_apb_pwdata_13_reg (.CLK(pclk), .D(c3_apb_pwdata_13_in), .QN(c3_apb_pwdata[13]));
  DFFHQNx1_ASAP7_75t_R c3_apb_pwrite_reg (.CLK(pclk), .D(c3_apb_pwrite_in), .QN(c3_apb_pwrite));
  DFFHQNx1_ASAP7_75t_R c3_presetn_reg (.CLK(pclk), .D(c3_presetn_in), .QN(c3_presetn));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_0_reg (.CLK(clk), .D(c3_rpt_tdata[0]), .QN(c3_rpt_tdata_0_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_1_reg (.CLK(clk), .D(c3_rpt_tdata[1]), .QN(c3_rpt_tdata_1_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_2_reg (.CLK(clk), .D(c3_rpt_tdata[2]), .QN(c3_rpt_tdata_2_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_3_reg (.CLK(clk), .D(c3_rpt_tdata[3]), .QN(c3_rpt_tdata_3_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_4_reg (.CLK(clk), .D(c3_rpt_tdata[4]), .QN(c3_rpt_tdata_4_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_5_reg (.CLK(clk), .D(c3_rpt_tdata[5]), .QN(c3_rpt_tdata_5_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_6_reg (.CLK(clk), .D(c3_rpt_tdata[6]), .QN(c3_rpt_tdata_6_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_7_reg (.CLK(clk), .D(c3_rpt_tdata[7]), .QN(c3_rpt_tdata_7_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_8_reg (.CLK(clk), .D(c3_rpt_tdata[8]), .QN(c3_rpt_tdata_8_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_9_reg (.CLK(clk), .D(c3_rpt_tdata[9]), .QN(c3_rpt_tdata_9_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_10_reg (.CLK(clk), .D(c3_rpt_tdata[10]), .QN(c3_rpt_tdata_10_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_11_reg (.CLK(clk), .D(c3_rpt_tdata[11]), .QN(c3_rpt_tdata_11_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_12_reg (.CLK(clk), .D(c3_rpt_tdata[12]), .QN(c3_rpt_tdata_12_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_13_reg (.CLK(clk), .D(c3_rpt_tdata[13]), .QN(c3_rpt_tdata_13_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_14_reg (.CLK(clk), .D(c3_rpt_tdata[14]), .QN(c3_rpt_tdata_14_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_15_reg (.CLK(clk), .D(c3_rpt_tdata[15]), .QN(c3_rpt_tdata_15_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_16_reg (.CLK(clk), .D(c3_rpt_tdata[16]), .QN(c3_rpt_tdata_16_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_17_reg (.CLK(clk), .D(c3_rpt_tdata[17]), .QN(c3_rpt_tdata_17_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_18_reg (.CLK(clk), .D(c3_rpt_tdata[18]), .QN(c3_rpt_tdata_18_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_19_reg (.CLK(clk), .D(c3_rpt_tdata[19]), .QN(c3_rpt_tdata_19_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_20_reg (.CLK(clk), .D(c3_rpt_tdata[20]), .QN(c3_rpt_tdata_20_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_21_reg (.CLK(clk), .D(c3_rpt_tdata[21]), .QN(c3_rpt_tdata_21_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_22_reg (.CLK(clk), .D(c3_rpt_tdata[22]), .QN(c3_rpt_tdata_22_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_23_reg (.CLK(clk), .D(c3_rpt_tdata[23]), .QN(c3_rpt_tdata_23_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_24_reg (.CLK(clk), .D(c3_rpt_tdata[24]), .QN(c3_rpt_tdata_24_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_25_reg (.CLK(clk), .D(c3_rpt_tdata[25]), .QN(c3_rpt_tdata_25_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_26_reg (.CLK(clk), .D(c3_rpt_tdata[26]), .QN(c3_rpt_tdata_26_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_27_reg (.CLK(clk), .D(c3_rpt_tdata[27]), .QN(c3_rpt_tdata_27_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_28_reg (.CLK(clk), .D(c3_rpt_tdata[28]), .QN(c3_rpt_tdata_28_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_29_reg (.CLK(clk), .D(c3_rpt_tdata[29]), .QN(c3_rpt_tdata_29_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_30_reg (.CLK(clk), .D(c3_rpt_tdata[30]), .QN(c3_rpt_tdata_30_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_31_reg (.CLK(clk), .D(c3_rpt_tdata[31]), .QN(c3_rpt_tdata_31_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_32_reg (.CLK(clk), .D(c3_rpt_tdata[32]), .QN(c3_rpt_tdata_32_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_33_reg (.CLK(clk), .D(c3_rpt_tdata[33]), .QN(c3_rpt_tdata_33_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_34_reg (.CLK(clk), .D(c3_rpt_tdata[34]), .QN(c3_rpt_tdata_34_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_35_reg (.CLK(clk), .D(c3_rpt_tdata[35]), .QN(c3_rpt_tdata_35_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_36_reg (.CLK(clk), .D(c3_rpt_tdata[36]), .QN(c3_rpt_tdata_36_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_37_reg (.CLK(clk), .D(c3_rpt_tdata[37]), .QN(c3_rpt_tdata_37_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_38_reg (.CLK(clk), .D(c3_rpt_tdata[38]), .QN(c3_rpt_tdata_38_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_39_reg (.CLK(clk), .D(c3_rpt_tdata[39]), .QN(c3_rpt_tdata_39_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_40_reg (.CLK(clk), .D(c3_rpt_tdata[40]), .QN(c3_rpt_tdata_40_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_41_reg (.CLK(clk), .D(c3_rpt_tdata[41]), .QN(c3_rpt_tdata_41_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_42_reg (.CLK(clk), .D(c3_rpt_tdata[42]), .QN(c3_rpt_tdata_42_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_43_reg (.CLK(clk), .D(c3_rpt_tdata[43]), .QN(c3_rpt_tdata_43_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_44_reg (.CLK(clk), .D(c3_rpt_tdata[44]), .QN(c3_rpt_tdata_44_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_45_reg (.CLK(clk), .D(c3_rpt_tdata[45]), .QN(c3_rpt_tdata_45_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_46_reg (.CLK(clk), .D(c3_rpt_tdata[46]), .QN(c3_rpt_tdata_46_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_47_reg (.CLK(clk), .D(c3_rpt_tdata[47]), .QN(c3_rpt_tdata_47_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_48_reg (.CLK(clk), .D(c3_rpt_tdata[48]), .QN(c3_rpt_tdata_48_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_49_reg (.CLK(clk), .D(c3_rpt_tdata[49]), .QN(c3_rpt_tdata_49_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_50_reg (.CLK(clk), .D(c3_rpt_tdata[50]), .QN(c3_rpt_tdata_50_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_51_reg (.CLK(clk), .D(c3_rpt_tdata[51]), .QN(c3_rpt_tdata_51_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_52_reg (.CLK(clk), .D(c3_rpt_tdata[52]), .QN(c3_rpt_tdata_52_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_53_reg (.CLK(clk), .D(c3_rpt_tdata[53]), .QN(c3_rpt_tdata_53_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_54_reg (.CLK(clk), .D(c3_rpt_tdata[54]), .QN(c3_rpt_tdata_54_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_55_reg (.CLK(clk), .D(c3_rpt_tdata[55]), .QN(c3_rpt_tdata_55_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_56_reg (.CLK(clk), .D(c3_rpt_tdata[56]), .QN(c3_rpt_tdata_56_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_57_reg (.CLK(clk), .D(c3_rpt_tdata[57]), .QN(c3_rpt_tdata_57_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_58_reg (.CLK(clk), .D(c3_rpt_tdata[58]), .QN(c3_rpt_tdata_58_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_59_reg (.CLK(clk), .D(c3_rpt_tdata[59]), .QN(c3_rpt_tdata_59_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_60_reg (.CLK(clk), .D(c3_rpt_tdata[60]), .QN(c3_rpt_tdata_60_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_61_reg (.CLK(clk), .D(c3_rpt_tdata[61]), .QN(c3_rpt_tdata_61_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_62_reg (.CLK(clk), .D(c3_rpt_tdata[62]), .QN(c3_rpt_tdata_62_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tdata_63_reg (.CLK(clk), .D(c3_rpt_tdata[63]), .QN(c3_rpt_tdata_63_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tlast_reg (.CLK(clk), .D(c3_rpt_tlast), .QN(c3_rpt_tlast_out));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tready_reg (.CLK(clk), .D(c3_rpt_tready_in), .QN(c3_rpt_tready));
  DFFHQNx1_ASAP7_75t_R c3_rpt_tvalid_reg (.CLK(clk), .D(c3_rpt_tvalid), .QN(c3_rpt_tvalid_out));
  DFFHQNx1_ASAP7_75t_R c3_rst_n_reg (.CLK(clk), .D(c3_rst_n_in), .QN(c3_rst_n));
  TIELOx1_ASAP7_75t_R c3_scan_en_tie (.L(c3_scan_en));
  DFFHQNx1_ASAP7_75t_R c3_scan_in_0_reg (.CLK(clk), .D(c3_scan_in_0_in), .QN(c3_scan_in[0]));
  DFFHQNx1_ASAP7_75t_R c3_scan_in_1_reg (.CLK(clk), .D(c3_scan_in_1_in), .QN(c3_scan_in[1]));
  DFFHQNx1_ASAP7_75t_R c3_scan_in_2_reg (.CLK(clk), .D(c3_scan_in_2_in), .QN(c3_scan_in[2]));
  DFFHQNx1_ASAP7_75t_R c3_scan_in_3_reg (.CLK(clk), .D(c3_scan_in_3_in), .QN(c3_scan_in[3]));
  DFFHQNx1_ASAP7_75t_R c3_scan_in_4_reg (.CLK(clk), .D(c3_scan_in_4_in), .QN(c3_scan_in[4]));
  DFFHQNx1_ASAP7_75t_R c3_scan_in_5_reg (.CLK(clk), .D(c3_scan_in_5_in), .QN(c3_scan_in[5]));
  DFFHQNx1_ASAP7_75t_R c3_scan_in_6_reg (.CLK(clk), .D(c3_scan_in_6_in), .QN(c3_scan_in[6]));
  DFFHQNx1_ASAP7_75t_R c3_scan_in_7_reg (.CLK(pclk), .D(c3_scan_in_7_in), .QN(c3_scan_in[7]));
  TIELOx1_ASAP7_75t_R c3_scan_mode_tie (.L(c3_scan_mode));
  DFFHQNx1_ASAP7_75t_R c3_scan_out_0_reg (.CLK(clk), .D(c3_scan_out[0]), .QN(c3_scan_out_0_out));
  DFFHQNx1_ASAP7_75t_R c3_scan_out_1_reg (.CLK(clk), .D(c3_scan_out[1]), .QN(c3_scan_out_1_out));
  DFFHQNx1_ASAP7_75t_R c3_scan_out_2_reg (.CLK(clk), .D(c3_scan_out[2]), .QN(c3_scan_out_2_out));
  DFFHQNx1_ASAP7_75t_R c3_scan_out_3_reg (.CLK(clk), .D(c3_scan_out[3]), .QN(c3_scan_out_3_out));
  DFFHQNx1_ASAP7_75t_R c3_scan_out_4_reg (.CLK(clk), .D(c3_scan_out[4]), .QN(c3_scan_out_4_out));
  DFFHQNx1_ASAP7_75t_R c3_scan_out_5_reg (.CLK(clk), .D(c3_scan_out[5]), .QN(c3_scan_out_5_out));
  DFFHQNx1_ASAP7_75t_R c3_scan_out_6_reg (.CLK(clk), .D(c3_scan_out[6]), .QN(c3_scan_out_6_out));
  DFFHQNx1_ASAP7_75t_R c3_scan_out_7_reg (.CLK(pclk), .D(c3_scan_out[7]), .QN(c3_scan_out_7_out));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_0_reg (.CLK(clk), .D(c3_srs_tdata_0_in), .QN(c3_srs_tdata[0]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_1_reg (.CLK(clk), .D(c3_srs_tdata_1_in), .QN(c3_srs_tdata[1]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_2_reg (.CLK(clk), .D(c3_srs_tdata_2_in), .QN(c3_srs_tdata[2]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_3_reg (.CLK(clk), .D(c3_srs_tdata_3_in), .QN(c3_srs_tdata[3]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_4_reg (.CLK(clk), .D(c3_srs_tdata_4_in), .QN(c3_srs_tdata[4]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_5_reg (.CLK(clk), .D(c3_srs_tdata_5_in), .QN(c3_srs_tdata[5]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_6_reg (.CLK(clk), .D(c3_srs_tdata_6_in), .QN(c3_srs_tdata[6]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_7_reg (.CLK(clk), .D(c3_srs_tdata_7_in), .QN(c3_srs_tdata[7]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_8_reg (.CLK(clk), .D(c3_srs_tdata_8_in), .QN(c3_srs_tdata[8]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_9_reg (.CLK(clk), .D(c3_srs_tdata_9_in), .QN(c3_srs_tdata[9]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_10_reg (.CLK(clk), .D(c3_srs_tdata_10_in), .QN(c3_srs_tdata[10]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_11_reg (.CLK(clk), .D(c3_srs_tdata_11_in), .QN(c3_srs_tdata[11]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_12_reg (.CLK(clk), .D(c3_srs_tdata_12_in), .QN(c3_srs_tdata[12]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_13_reg (.CLK(clk), .D(c3_srs_tdata_13_in), .QN(c3_srs_tdata[13]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_14_reg (.CLK(clk), .D(c3_srs_tdata_14_in), .QN(c3_srs_tdata[14]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_15_reg (.CLK(clk), .D(c3_srs_tdata_15_in), .QN(c3_srs_tdata[15]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_16_reg (.CLK(clk), .D(c3_srs_tdata_16_in), .QN(c3_srs_tdata[16]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_17_reg (.CLK(clk), .D(c3_srs_tdata_17_in), .QN(c3_srs_tdata[17]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_18_reg (.CLK(clk), .D(c3_srs_tdata_18_in), .QN(c3_srs_tdata[18]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_19_reg (.CLK(clk), .D(c3_srs_tdata_19_in), .QN(c3_srs_tdata[19]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_20_reg (.CLK(clk), .D(c3_srs_tdata_20_in), .QN(c3_srs_tdata[20]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_21_reg (.CLK(clk), .D(c3_srs_tdata_21_in), .QN(c3_srs_tdata[21]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_22_reg (.CLK(clk), .D(c3_srs_tdata_22_in), .QN(c3_srs_tdata[22]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_23_reg (.CLK(clk), .D(c3_srs_tdata_23_in), .QN(c3_srs_tdata[23]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_24_reg (.CLK(clk), .D(c3_srs_tdata_24_in), .QN(c3_srs_tdata[24]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_25_reg (.CLK(clk), .D(c3_srs_tdata_25_in), .QN(c3_srs_tdata[25]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_26_reg (.CLK(clk), .D(c3_srs_tdata_26_in), .QN(c3_srs_tdata[26]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_27_reg (.CLK(clk), .D(c3_srs_tdata_27_in), .QN(c3_srs_tdata[27]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_28_reg (.CLK(clk), .D(c3_srs_tdata_28_in), .QN(c3_srs_tdata[28]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_29_reg (.CLK(clk), .D(c3_srs_tdata_29_in), .QN(c3_srs_tdata[29]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_30_reg (.CLK(clk), .D(c3_srs_tdata_30_in), .QN(c3_srs_tdata[30]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_31_reg (.CLK(clk), .D(c3_srs_tdata_31_in), .QN(c3_srs_tdata[31]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_32_reg (.CLK(clk), .D(c3_srs_tdata_32_in), .QN(c3_srs_tdata[32]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_33_reg (.CLK(clk), .D(c3_srs_tdata_33_in), .QN(c3_srs_tdata[33]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_34_reg (.CLK(clk), .D(c3_srs_tdata_34_in), .QN(c3_srs_tdata[34]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_35_reg (.CLK(clk), .D(c3_srs_tdata_35_in), .QN(c3_srs_tdata[35]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_36_reg (.CLK(clk), .D(c3_srs_tdata_36_in), .QN(c3_srs_tdata[36]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_37_reg (.CLK(clk), .D(c3_srs_tdata_37_in), .QN(c3_srs_tdata[37]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_38_reg (.CLK(clk), .D(c3_srs_tdata_38_in), .QN(c3_srs_tdata[38]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_39_reg (.CLK(clk), .D(c3_srs_tdata_39_in), .QN(c3_srs_tdata[39]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_40_reg (.CLK(clk), .D(c3_srs_tdata_40_in), .QN(c3_srs_tdata[40]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_41_reg (.CLK(clk), .D(c3_srs_tdata_41_in), .QN(c3_srs_tdata[41]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_42_reg (.CLK(clk), .D(c3_srs_tdata_42_in), .QN(c3_srs_tdata[42]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_43_reg (.CLK(clk), .D(c3_srs_tdata_43_in), .QN(c3_srs_tdata[43]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_44_reg (.CLK(clk), .D(c3_srs_tdata_44_in), .QN(c3_srs_tdata[44]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_45_reg (.CLK(clk), .D(c3_srs_tdata_45_in), .QN(c3_srs_tdata[45]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_46_reg (.CLK(clk), .D(c3_srs_tdata_46_in), .QN(c3_srs_tdata[46]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_47_reg (.CLK(clk), .D(c3_srs_tdata_47_in), .QN(c3_srs_tdata[47]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_48_reg (.CLK(clk), .D(c3_srs_tdata_48_in), .QN(c3_srs_tdata[48]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_49_reg (.CLK(clk), .D(c3_srs_tdata_49_in), .QN(c3_srs_tdata[49]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_50_reg (.CLK(clk), .D(c3_srs_tdata_50_in), .QN(c3_srs_tdata[50]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_51_reg (.CLK(clk), .D(c3_srs_tdata_51_in), .QN(c3_srs_tdata[51]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_52_reg (.CLK(clk), .D(c3_srs_tdata_52_in), .QN(c3_srs_tdata[52]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_53_reg (.CLK(clk), .D(c3_srs_tdata_53_in), .QN(c3_srs_tdata[53]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_54_reg (.CLK(clk), .D(c3_srs_tdata_54_in), .QN(c3_srs_tdata[54]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_55_reg (.CLK(clk), .D(c3_srs_tdata_55_in), .QN(c3_srs_tdata[55]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_56_reg (.CLK(clk), .D(c3_srs_tdata_56_in), .QN(c3_srs_tdata[56]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_57_reg (.CLK(clk), .D(c3_srs_tdata_57_in), .QN(c3_srs_tdata[57]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_58_reg (.CLK(clk), .D(c3_srs_tdata_58_in), .QN(c3_srs_tdata[58]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_59_reg (.CLK(clk), .D(c3_srs_tdata_59_in), .QN(c3_srs_tdata[59]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_60_reg (.CLK(clk), .D(c3_srs_tdata_60_in), .QN(c3_srs_tdata[60]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_61_reg (.CLK(clk), .D(c3_srs_tdata_61_in), .QN(c3_srs_tdata[61]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_62_reg (.CLK(clk), .D(c3_srs_tdata_62_in), .QN(c3_srs_tdata[62]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_63_reg (.CLK(clk), .D(c3_srs_tdata_63_in), .QN(c3_srs_tdata[63]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_64_reg (.CLK(clk), .D(c3_srs_tdata_64_in), .QN(c3_srs_tdata[64]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_65_reg (.CLK(clk), .D(c3_srs_tdata_65_in), .QN(c3_srs_tdata[65]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_66_reg (.CLK(clk), .D(c3_srs_tdata_66_in), .QN(c3_srs_tdata[66]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_67_reg (.CLK(clk), .D(c3_srs_tdata_67_in), .QN(c3_srs_tdata[67]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_68_reg (.CLK(clk), .D(c3_srs_tdata_68_in), .QN(c3_srs_tdata[68]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_69_reg (.CLK(clk), .D(c3_srs_tdata_69_in), .QN(c3_srs_tdata[69]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_70_reg (.CLK(clk), .D(c3_srs_tdata_70_in), .QN(c3_srs_tdata[70]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_71_reg (.CLK(clk), .D(c3_srs_tdata_71_in), .QN(c3_srs_tdata[71]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_72_reg (.CLK(clk), .D(c3_srs_tdata_72_in), .QN(c3_srs_tdata[72]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_73_reg (.CLK(clk), .D(c3_srs_tdata_73_in), .QN(c3_srs_tdata[73]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_74_reg (.CLK(clk), .D(c3_srs_tdata_74_in), .QN(c3_srs_tdata[74]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_75_reg (.CLK(clk), .D(c3_srs_tdata_75_in), .QN(c3_srs_tdata[75]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_76_reg (.CLK(clk), .D(c3_srs_tdata_76_in), .QN(c3_srs_tdata[76]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_77_reg (.CLK(clk), .D(c3_srs_tdata_77_in), .QN(c3_srs_tdata[77]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_78_reg (.CLK(clk), .D(c3_srs_tdata_78_in), .QN(c3_srs_tdata[78]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_79_reg (.CLK(clk), .D(c3_srs_tdata_79_in), .QN(c3_srs_tdata[79]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_80_reg (.CLK(clk), .D(c3_srs_tdata_80_in), .QN(c3_srs_tdata[80]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_81_reg (.CLK(clk), .D(c3_srs_tdata_81_in), .QN(c3_srs_tdata[81]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_82_reg (.CLK(clk), .D(c3_srs_tdata_82_in), .QN(c3_srs_tdata[82]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_83_reg (.CLK(clk), .D(c3_srs_tdata_83_in), .QN(c3_srs_tdata[83]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_84_reg (.CLK(clk), .D(c3_srs_tdata_84_in), .QN(c3_srs_tdata[84]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_85_reg (.CLK(clk), .D(c3_srs_tdata_85_in), .QN(c3_srs_tdata[85]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_86_reg (.CLK(clk), .D(c3_srs_tdata_86_in), .QN(c3_srs_tdata[86]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_87_reg (.CLK(clk), .D(c3_srs_tdata_87_in), .QN(c3_srs_tdata[87]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_88_reg (.CLK(clk), .D(c3_srs_tdata_88_in), .QN(c3_srs_tdata[88]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_89_reg (.CLK(clk), .D(c3_srs_tdata_89_in), .QN(c3_srs_tdata[89]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_90_reg (.CLK(clk), .D(c3_srs_tdata_90_in), .QN(c3_srs_tdata[90]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_91_reg (.CLK(clk), .D(c3_srs_tdata_91_in), .QN(c3_srs_tdata[91]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_92_reg (.CLK(clk), .D(c3_srs_tdata_92_in), .QN(c3_srs_tdata[92]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_93_reg (.CLK(clk), .D(c3_srs_tdata_93_in), .QN(c3_srs_tdata[93]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_94_reg (.CLK(clk), .D(c3_srs_tdata_94_in), .QN(c3_srs_tdata[94]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_95_reg (.CLK(clk), .D(c3_srs_tdata_95_in), .QN(c3_srs_tdata[95]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_96_reg (.CLK(clk), .D(c3_srs_tdata_96_in), .QN(c3_srs_tdata[96]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_97_reg (.CLK(clk), .D(c3_srs_tdata_97_in), .QN(c3_srs_tdata[97]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_98_reg (.CLK(clk), .D(c3_srs_tdata_98_in), .QN(c3_srs_tdata[98]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_99_reg (.CLK(clk), .D(c3_srs_tdata_99_in), .QN(c3_srs_tdata[99]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_100_reg (.CLK(clk), .D(c3_srs_tdata_100_in), .QN(c3_srs_tdata[100]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_101_reg (.CLK(clk), .D(c3_srs_tdata_101_in), .QN(c3_srs_tdata[101]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_102_reg (.CLK(clk), .D(c3_srs_tdata_102_in), .QN(c3_srs_tdata[102]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_103_reg (.CLK(clk), .D(c3_srs_tdata_103_in), .QN(c3_srs_tdata[103]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_104_reg (.CLK(clk), .D(c3_srs_tdata_104_in), .QN(c3_srs_tdata[104]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_105_reg (.CLK(clk), .D(c3_srs_tdata_105_in), .QN(c3_srs_tdata[105]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_106_reg (.CLK(clk), .D(c3_srs_tdata_106_in), .QN(c3_srs_tdata[106]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_107_reg (.CLK(clk), .D(c3_srs_tdata_107_in), .QN(c3_srs_tdata[107]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_108_reg (.CLK(clk), .D(c3_srs_tdata_108_in), .QN(c3_srs_tdata[108]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_109_reg (.CLK(clk), .D(c3_srs_tdata_109_in), .QN(c3_srs_tdata[109]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_110_reg (.CLK(clk), .D(c3_srs_tdata_110_in), .QN(c3_srs_tdata[110]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_111_reg (.CLK(clk), .D(c3_srs_tdata_111_in), .QN(c3_srs_tdata[111]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_112_reg (.CLK(clk), .D(c3_srs_tdata_112_in), .QN(c3_srs_tdata[112]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_113_reg (.CLK(clk), .D(c3_srs_tdata_113_in), .QN(c3_srs_tdata[113]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_114_reg (.CLK(clk), .D(c3_srs_tdata_114_in), .QN(c3_srs_tdata[114]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_115_reg (.CLK(clk), .D(c3_srs_tdata_115_in), .QN(c3_srs_tdata[115]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_116_reg (.CLK(clk), .D(c3_srs_tdata_116_in), .QN(c3_srs_tdata[116]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_117_reg (.CLK(clk), .D(c3_srs_tdata_117_in), .QN(c3_srs_tdata[117]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_118_reg (.CLK(clk), .D(c3_srs_tdata_118_in), .QN(c3_srs_tdata[118]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_119_reg (.CLK(clk), .D(c3_srs_tdata_119_in), .QN(c3_srs_tdata[119]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_120_reg (.CLK(clk), .D(c3_srs_tdata_120_in), .QN(c3_srs_tdata[120]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_121_reg (.CLK(clk), .D(c3_srs_tdata_121_in), .QN(c3_srs_tdata[121]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_122_reg (.CLK(clk), .D(c3_srs_tdata_122_in), .QN(c3_srs_tdata[122]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_123_reg (.CLK(clk), .D(c3_srs_tdata_123_in), .QN(c3_srs_tdata[123]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_124_reg (.CLK(clk), .D(c3_srs_tdata_124_in), .QN(c3_srs_tdata[124]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_125_reg (.CLK(clk), .D(c3_srs_tdata_125_in), .QN(c3_srs_tdata[125]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_126_reg (.CLK(clk), .D(c3_srs_tdata_126_in), .QN(c3_srs_tdata[126]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tdata_127_reg (.CLK(clk), .D(c3_srs_tdata_127_in), .QN(c3_srs_tdata[127]));
  DFFHQNx1_ASAP7_75t_R c3_srs_tlast_reg (.CLK(clk), .D(c3_srs_tlast_in), .QN(c3_srs_tlast));
  DFFHQNx1_ASAP7_75t_R c3_srs_tready_reg (.CLK(clk), .D(c3_srs_tready), .QN(c3_srs_tready_out));
  DFFHQNx1_ASAP7_75t_R c3_srs_tvalid_reg (.CLK(clk), .D(c3_srs_tvalid_in), .QN(c3_srs_tvalid));

  bfw_engine u_bfw3 (
      .apb_paddr(c3_apb_paddr),
      .apb_penable(c3_apb_penable),
      .apb_prdata(c3_apb_prdata),
      .apb_pready(c3_apb_pready),
      .apb_psel(c3_apb_psel),
      .apb_pslverr(c3_apb_pslverr),
      .apb_pwdata(c3_apb_pwdata),
      .apb_pwrite(c3_apb_pwrite),
      .clk(clk),
      .pclk(pclk),
      .presetn(c3_presetn),
      .rpt_tdata(c3_rpt_tdata),
      .rpt_tlast(c3_rpt_tlast),
      .rpt_tready(c3_rpt_tready),
      .rpt_tvalid(c3_rpt_tvalid),
      .rst_n(c3_rst_n),
      .scan_en(c3_scan_en),
      .scan_in(c3_scan_in),
      .scan_mode(c3_scan_mode),
      .scan_out(c3_scan_out),
      .srs_tdata(c3_srs_tdata),
      .srs_tlast(c3_srs_tlast),
      .srs_tready(c3_srs_tready),
      .srs_tvalid(c3_srs_tvalid));
endmodule
