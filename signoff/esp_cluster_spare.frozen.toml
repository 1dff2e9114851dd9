# --------------------------------------------------------------------
# esp_cluster_spare.frozen.toml    Cluster spare frozen table (generated)
# --------------------------------------------------------------------

# Written by make spare-frozen-tables from the spare plan and the list
# of replaced fill of the spare stage on run C23. The exceptions
# are the spare flip-flops, which the clock-tree check counts as added.

[frozen]
start  = "build/eco/layout/esp_cluster/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "spare flip-flops are added with their clock pins tied, off the clock tree; spare and tie cells take the place of fill cells"
except = [
    "spare_01_00",
    "spare_04_00",
    "spare_05_00",
    "spare_07_00",
    "spare_08_00",
    "spare_10_00",
    "spare_11_00",
    "spare_12_00",
    "spare_13_00",
    "spare_14_00",
    "spare_15_00",
    "spare_16_00",
    "spare_17_00",
    "spare_18_00",
    "spare_19_00",
    "spare_20_00",
    "spare_21_00",
    "spare_22_00",
    "spare_23_00",
    "spare_24_00",
    "spare_25_00",
    "spare_26_00",
    "spare_27_00",
    "spare_28_00",
    "spare_29_00",
    "spare_31_00",
    "spare_32_00",
    "spare_34_00",
    "spare_35_00",
    "spare_37_00",
    "spare_38_00",
    "spare_42_00",
    "spare_43_00",
    "spare_44_00",
    "spare_45_00",
    "spare_46_00",
    "spare_47_00",
    "spare_48_00",
    "spare_49_00",
    "spare_50_00",
    "spare_51_00",
    "spare_52_00",
    "spare_53_00",
    "spare_54_00",
    "spare_55_00",
    "spare_56_00",
    "spare_57_00",
    "spare_58_00",
    "spare_59_00",
    "spare_60_00",
    "spare_61_00",
    "spare_62_00",
    "spare_63_00",
    "spare_64_00",
    "spare_65_00",
    "spare_66_00",
    "spare_67_00",
    "spare_68_00",
    "spare_69_00",
    "spare_70_00",
    "spare_72_00",
    "spare_73_00",
    "spare_74_00",
    "spare_75_00",
]

# Fill cells of the start layout that the spare and tie cells replaced
# FILLER_102_458 FILLER_102_462 FILLER_104_830 FILLER_104_840
# FILLER_105_839 FILLER_106_721 FILLER_106_955 FILLER_106_963
# FILLER_106_971 FILLER_106_979 FILLER_106_987 FILLER_106_995
# FILLER_107_1002 FILLER_107_635 FILLER_107_837 FILLER_107_845
# FILLER_107_849 FILLER_107_961 FILLER_107_965 FILLER_108_1003
# FILLER_108_813 FILLER_108_817 FILLER_108_843 FILLER_108_982
# FILLER_108_990 FILLER_108_998 FILLER_109_663 FILLER_109_821
# FILLER_109_823 FILLER_109_832 FILLER_109_973 FILLER_109_977
# FILLER_109_979 FILLER_109_986 FILLER_110_1003 FILLER_110_810
# FILLER_110_847 FILLER_110_855 FILLER_110_863 FILLER_110_871
# FILLER_110_879 FILLER_110_881 FILLER_110_984 FILLER_110_988
# FILLER_110_990 FILLER_110_995 FILLER_111_836 FILLER_111_851
# FILLER_111_988 FILLER_118_5799 FILLER_118_5803 FILLER_119_5582
# FILLER_119_5590 FILLER_119_5798 FILLER_119_5806 FILLER_119_5814
# FILLER_119_5818 FILLER_120_5155 FILLER_120_5163 FILLER_120_5171
# FILLER_120_5584 FILLER_120_5588 FILLER_120_5602 FILLER_121_5154
# FILLER_121_5162 FILLER_121_5170 FILLER_121_5178 FILLER_121_5568
# FILLER_121_5576 FILLER_121_5584 FILLER_121_5592 FILLER_121_5600
# FILLER_121_5608 FILLER_121_5790 FILLER_121_5798 FILLER_121_5806
# FILLER_121_5811 FILLER_121_5813 FILLER_121_5819 FILLER_122_5161
# FILLER_122_5169 FILLER_122_5177 FILLER_122_5185 FILLER_122_5193
# FILLER_122_5603 FILLER_122_5611 FILLER_122_5803 FILLER_122_5807
# FILLER_122_5809 FILLER_123_5143 FILLER_123_5154 FILLER_123_5162
# FILLER_123_5170 FILLER_123_5575 FILLER_123_5583 FILLER_123_5591
# FILLER_123_5599 FILLER_123_5607 FILLER_123_5775 FILLER_124_5601
# FILLER_124_5768 FILLER_124_5776 FILLER_124_5784 FILLER_124_5792
# FILLER_124_5800 FILLER_141_789 FILLER_144_754 FILLER_149_810
# FILLER_149_818 FILLER_150_812 FILLER_150_824 FILLER_151_829
# FILLER_151_833 FILLER_151_835 FILLER_152_5153 FILLER_152_5161
# FILLER_152_5169 FILLER_152_5177 FILLER_152_5179 FILLER_153_5157
# FILLER_153_5165 FILLER_153_5173 FILLER_153_5181 FILLER_153_5189
# FILLER_153_5191 FILLER_154_5149 FILLER_154_5157 FILLER_154_5165
# FILLER_154_5173 FILLER_154_5181 FILLER_154_828 FILLER_154_836
# FILLER_154_844 FILLER_154_852 FILLER_154_860 FILLER_154_862
# FILLER_155_5169 FILLER_155_5177 FILLER_155_843 FILLER_156_807
# FILLER_156_811 FILLER_156_816 FILLER_156_824 FILLER_156_828
# FILLER_157_842 FILLER_158_1016 FILLER_158_1024 FILLER_158_999
# FILLER_159_1001 FILLER_159_1009 FILLER_159_1013 FILLER_159_1018
# FILLER_159_1026 FILLER_162_1007 FILLER_162_1015 FILLER_162_999
# FILLER_163_5580 FILLER_163_5588 FILLER_163_5596 FILLER_164_5577
# FILLER_164_5585 FILLER_164_5589 FILLER_164_5591 FILLER_164_5597
# FILLER_164_5605 FILLER_164_5609 FILLER_164_5615 FILLER_164_5781
# FILLER_164_5789 FILLER_164_5797 FILLER_164_5801 FILLER_165_1004
# FILLER_165_1012 FILLER_165_1020 FILLER_165_1028 FILLER_165_1030
# FILLER_165_5568 FILLER_165_5576 FILLER_165_5584 FILLER_165_5592
# FILLER_165_5600 FILLER_165_5608 FILLER_165_5616 FILLER_165_5777
# FILLER_165_5785 FILLER_165_5793 FILLER_165_5801 FILLER_165_5809
# FILLER_165_988 FILLER_165_996 FILLER_166_5587 FILLER_166_5595
# FILLER_166_5774 FILLER_166_5782 FILLER_166_5790 FILLER_166_5796
# FILLER_166_5804 FILLER_167_5588 FILLER_167_5778 FILLER_167_5786
# FILLER_167_5794 FILLER_198_1003 FILLER_198_1011 FILLER_198_1019
# FILLER_198_1027 FILLER_198_790 FILLER_198_987 FILLER_198_995
# FILLER_199_1003 FILLER_199_1011 FILLER_199_1019 FILLER_199_1027
# FILLER_199_693 FILLER_199_704 FILLER_199_712 FILLER_199_775
# FILLER_199_783 FILLER_199_791 FILLER_199_799 FILLER_199_995
# FILLER_19_962 FILLER_19_964 FILLER_200_1009 FILLER_200_1016
# FILLER_200_1018 FILLER_200_773 FILLER_200_781 FILLER_200_785
# FILLER_200_787 FILLER_200_794 FILLER_200_802 FILLER_201_638
# FILLER_201_642 FILLER_202_1002 FILLER_202_1010 FILLER_202_1018
# FILLER_202_1020 FILLER_202_598 FILLER_202_797 FILLER_202_805
# FILLER_202_994 FILLER_203_1007 FILLER_203_655 FILLER_203_657
# FILLER_203_799 FILLER_203_807 FILLER_203_815 FILLER_203_823
# FILLER_203_831 FILLER_204_646 FILLER_206_5148 FILLER_206_5156
# FILLER_206_5164 FILLER_206_5172 FILLER_206_5734 FILLER_206_5742
# FILLER_206_5744 FILLER_206_660 FILLER_206_668 FILLER_206_688
# FILLER_206_696 FILLER_206_704 FILLER_206_712 FILLER_206_720
# FILLER_207_5148 FILLER_207_5152 FILLER_207_5154 FILLER_207_5160
# FILLER_207_5168 FILLER_207_5176 FILLER_207_5184 FILLER_207_5734
# FILLER_207_5742 FILLER_207_5750 FILLER_207_5758 FILLER_207_5766
# FILLER_207_627 FILLER_207_629 FILLER_207_634 FILLER_207_642
# FILLER_207_646 FILLER_207_686 FILLER_207_694 FILLER_208_5140
# FILLER_208_5148 FILLER_208_5156 FILLER_208_5164 FILLER_208_5172
# FILLER_208_5180 FILLER_208_5184 FILLER_208_5748 FILLER_208_5756
# FILLER_208_5773 FILLER_209_5610 FILLER_209_5618 FILLER_209_5620
# FILLER_209_5747 FILLER_209_5751 FILLER_209_5758 FILLER_209_5770
# FILLER_209_5774 FILLER_209_5776 FILLER_210_5156 FILLER_210_5164
# FILLER_210_5172 FILLER_210_5614 FILLER_210_5622 FILLER_210_5630
# FILLER_210_5638 FILLER_210_5646 FILLER_210_5757 FILLER_210_5759
# FILLER_211_5628 FILLER_211_5630 FILLER_211_5635 FILLER_211_5643
# FILLER_211_5763 FILLER_212_5609 FILLER_212_5617 FILLER_212_5625
# FILLER_212_5634 FILLER_212_5638 FILLER_212_5758 FILLER_212_5766
# FILLER_213_5617 FILLER_213_5625 FILLER_213_5633 FILLER_213_5641
# FILLER_214_5625 FILLER_214_5633 FILLER_22_5172 FILLER_22_5180
# FILLER_23_5164 FILLER_23_5172 FILLER_23_5180 FILLER_23_5188
# FILLER_23_767 FILLER_23_771 FILLER_23_773 FILLER_243_564
# FILLER_244_561 FILLER_244_569 FILLER_245_1017 FILLER_245_1025
# FILLER_245_1033 FILLER_245_532 FILLER_245_540 FILLER_245_548
# FILLER_245_556 FILLER_245_564 FILLER_245_572 FILLER_245_580
# FILLER_246_1007 FILLER_246_1015 FILLER_246_1023 FILLER_246_1044
# FILLER_246_550 FILLER_246_558 FILLER_247_555 FILLER_247_563
# FILLER_247_569 FILLER_247_577 FILLER_248_1007 FILLER_248_1015
# FILLER_248_1023 FILLER_248_1031 FILLER_248_1039 FILLER_248_1048
# FILLER_248_1052 FILLER_248_564 FILLER_248_568 FILLER_248_999
# FILLER_249_1019 FILLER_249_1027 FILLER_249_1031 FILLER_249_772
# FILLER_24_5179 FILLER_24_5187 FILLER_24_5195 FILLER_24_5203
# FILLER_24_5211 FILLER_24_753 FILLER_24_761 FILLER_24_769
# FILLER_24_777 FILLER_24_781 FILLER_250_761 FILLER_250_769
# FILLER_250_777 FILLER_251_1024 FILLER_251_1032 FILLER_251_768
# FILLER_252_5187 FILLER_252_759 FILLER_252_763 FILLER_252_769
# FILLER_252_773 FILLER_253_5168 FILLER_253_5176 FILLER_253_5180
# FILLER_253_5182 FILLER_253_5187 FILLER_253_5195 FILLER_253_746
# FILLER_253_754 FILLER_253_762 FILLER_253_764 FILLER_253_773
# FILLER_253_781 FILLER_254_5164 FILLER_254_5172 FILLER_254_5180
# FILLER_254_5188 FILLER_254_5196 FILLER_254_5200 FILLER_254_5202
# FILLER_254_738 FILLER_254_746 FILLER_254_754 FILLER_254_762
# FILLER_254_770 FILLER_254_778 FILLER_255_5196 FILLER_255_5620
# FILLER_256_5170 FILLER_256_5178 FILLER_256_5186 FILLER_256_5194
# FILLER_256_5607 FILLER_256_5615 FILLER_256_5623 FILLER_256_5631
# FILLER_257_5187 FILLER_257_5599 FILLER_258_5584 FILLER_258_5592
# FILLER_258_5600 FILLER_258_5608 FILLER_258_5616 FILLER_258_5624
# FILLER_258_5632 FILLER_259_5607 FILLER_259_5609 FILLER_259_5632
# FILLER_259_5775 FILLER_259_5783 FILLER_259_5791 FILLER_259_5799
# FILLER_259_5807 FILLER_259_5815 FILLER_25_5156 FILLER_25_5164
# FILLER_25_5172 FILLER_25_739 FILLER_25_747 FILLER_25_755
# FILLER_25_764 FILLER_25_772 FILLER_260_5615 FILLER_260_5623
# FILLER_260_5778 FILLER_260_5786 FILLER_260_5794 FILLER_260_5798
# FILLER_260_5800 FILLER_261_5615 FILLER_261_5786 FILLER_261_5799
# FILLER_261_5803 FILLER_261_5810 FILLER_262_5786 FILLER_262_5794
# FILLER_262_5802 FILLER_262_5810 FILLER_263_5795 FILLER_263_5803
# FILLER_26_5177 FILLER_26_5185 FILLER_26_798 FILLER_26_802
# FILLER_26_804 FILLER_286_535 FILLER_286_543 FILLER_286_547
# FILLER_286_558 FILLER_286_585 FILLER_287_532 FILLER_287_550
# FILLER_287_558 FILLER_287_573 FILLER_287_587 FILLER_287_595
# FILLER_287_603 FILLER_287_611 FILLER_287_619 FILLER_287_781
# FILLER_287_789 FILLER_287_797 FILLER_287_805 FILLER_287_813
# FILLER_287_821 FILLER_287_825 FILLER_287_833 FILLER_287_835
# FILLER_288_804 FILLER_289_1002 FILLER_289_1010 FILLER_289_1022
# FILLER_289_1030 FILLER_289_547 FILLER_289_555 FILLER_289_823
# FILLER_289_827 FILLER_289_832 FILLER_289_840 FILLER_289_994
# FILLER_28_781 FILLER_28_785 FILLER_28_787 FILLER_290_1005
# FILLER_290_1009 FILLER_290_1022 FILLER_290_561 FILLER_290_570
# FILLER_290_817 FILLER_290_825 FILLER_290_837 FILLER_290_989
# FILLER_290_997 FILLER_291_819 FILLER_291_827 FILLER_292_1028
# FILLER_293_1003 FILLER_293_1011 FILLER_293_1019 FILLER_293_1027
# FILLER_293_987 FILLER_293_995 FILLER_295_5172 FILLER_295_5180
# FILLER_295_5188 FILLER_297_5156 FILLER_297_5168 FILLER_297_5176
# FILLER_297_5184 FILLER_297_5192 FILLER_297_5200 FILLER_298_5156
# FILLER_298_5164 FILLER_298_5172 FILLER_299_5163 FILLER_299_5171
# FILLER_299_5179 FILLER_299_5191 FILLER_299_5199 FILLER_299_5743
# FILLER_29_659 FILLER_29_673 FILLER_300_5618 FILLER_300_5622
# FILLER_300_5761 FILLER_300_5776 FILLER_301_5614 FILLER_301_5622
# FILLER_301_5630 FILLER_301_5638 FILLER_301_5733 FILLER_301_5741
# FILLER_301_5749 FILLER_301_5757 FILLER_301_5765 FILLER_301_5773
# FILLER_302_5594 FILLER_302_5602 FILLER_302_5610 FILLER_302_5618
# FILLER_302_5626 FILLER_302_5634 FILLER_302_5642 FILLER_302_5754
# FILLER_302_5762 FILLER_302_5770 FILLER_302_5774 FILLER_302_5776
# FILLER_303_5730 FILLER_303_5734 FILLER_304_5641 FILLER_304_5750
# FILLER_304_5752 FILLER_304_5757 FILLER_304_5765 FILLER_305_5616
# FILLER_305_5624 FILLER_305_5632 FILLER_305_5634 FILLER_306_5620
# FILLER_306_5624 FILLER_30_5602 FILLER_30_5610 FILLER_30_5618
# FILLER_30_5626 FILLER_30_606 FILLER_30_614 FILLER_30_627
# FILLER_30_629 FILLER_30_643 FILLER_30_749 FILLER_30_751
# FILLER_31_5602 FILLER_31_5610 FILLER_31_5618 FILLER_31_5622
# FILLER_31_5630 FILLER_31_5632 FILLER_31_759 FILLER_325_527
# FILLER_326_529 FILLER_326_537 FILLER_326_545 FILLER_326_553
# FILLER_328_531 FILLER_328_539 FILLER_328_547 FILLER_328_555
# FILLER_328_563 FILLER_328_571 FILLER_32_5601 FILLER_32_5624
# FILLER_32_764 FILLER_32_768 FILLER_32_770 FILLER_333_542
# FILLER_333_550 FILLER_333_571 FILLER_333_785 FILLER_333_789
# FILLER_333_803 FILLER_333_805 FILLER_334_554 FILLER_334_558
# FILLER_334_560 FILLER_334_777 FILLER_334_785 FILLER_334_793
# FILLER_334_797 FILLER_334_825 FILLER_334_833 FILLER_335_770
# FILLER_335_774 FILLER_336_1010 FILLER_336_794 FILLER_336_802
# FILLER_337_983 FILLER_337_991 FILLER_338_819 FILLER_338_972
# FILLER_338_976 FILLER_338_978 FILLER_339_1002 FILLER_339_1006
# FILLER_339_986 FILLER_339_990 FILLER_339_992 FILLER_33_5588
# FILLER_33_5596 FILLER_33_5604 FILLER_33_5612 FILLER_33_5620
# FILLER_33_5628 FILLER_33_5630 FILLER_33_573 FILLER_340_1001
# FILLER_340_1009 FILLER_340_1017 FILLER_340_993 FILLER_341_1003
# FILLER_341_1011 FILLER_341_1019 FILLER_341_975 FILLER_341_983
# FILLER_341_987 FILLER_341_995 FILLER_342_774 FILLER_342_782
# FILLER_342_790 FILLER_342_798 FILLER_342_806 FILLER_342_814
# FILLER_342_822 FILLER_342_980 FILLER_342_988 FILLER_342_996
# FILLER_34_5777 FILLER_34_5785 FILLER_34_5793 FILLER_34_5801
# FILLER_34_5809 FILLER_34_5817 FILLER_34_623 FILLER_350_5167
# FILLER_350_5175 FILLER_350_5182 FILLER_350_5190 FILLER_350_5194
# FILLER_350_5803 FILLER_351_5156 FILLER_351_5164 FILLER_351_5172
# FILLER_351_5180 FILLER_351_5188 FILLER_351_5196 FILLER_351_5575
# FILLER_351_5583 FILLER_351_5585 FILLER_351_5591 FILLER_351_5599
# FILLER_352_5199 FILLER_352_5587 FILLER_352_5601 FILLER_352_5808
# FILLER_352_5816 FILLER_352_5824 FILLER_352_5832 FILLER_352_5840
# FILLER_353_5168 FILLER_353_5554 FILLER_353_5562 FILLER_353_5570
# FILLER_353_5578 FILLER_353_5586 FILLER_353_5594 FILLER_353_5598
# FILLER_353_5605 FILLER_353_5770 FILLER_353_5772 FILLER_354_5164
# FILLER_354_5172 FILLER_354_5180 FILLER_354_5188 FILLER_354_5196
# FILLER_354_5568 FILLER_354_5572 FILLER_354_5583 FILLER_354_5595
# FILLER_354_5599 FILLER_354_5601 FILLER_354_5611 FILLER_354_5619
# FILLER_354_5791 FILLER_354_5795 FILLER_355_5193 FILLER_355_5796
# FILLER_355_5804 FILLER_355_5812 FILLER_356_5778 FILLER_356_5786
# FILLER_356_5794 FILLER_356_5799 FILLER_357_5788 FILLER_357_5796
# FILLER_357_5798 FILLER_35_537 FILLER_35_5782 FILLER_35_5786
# FILLER_35_5788 FILLER_35_5815 FILLER_35_612 FILLER_35_614
# FILLER_36_5784 FILLER_36_5792 FILLER_36_5801 FILLER_36_5809
# FILLER_36_5817 FILLER_36_893 FILLER_36_895 FILLER_377_1016
# FILLER_378_1029 FILLER_379_1031 FILLER_37_5796 FILLER_37_5804
# FILLER_37_591 FILLER_37_595 FILLER_37_602 FILLER_380_1028
# FILLER_381_1006 FILLER_381_1014 FILLER_381_1022 FILLER_381_1048
# FILLER_381_1050 FILLER_381_779 FILLER_381_787 FILLER_381_795
# FILLER_381_799 FILLER_381_804 FILLER_381_812 FILLER_381_990
# FILLER_381_998 FILLER_382_1005 FILLER_382_1013 FILLER_382_1021
# FILLER_382_1029 FILLER_382_1031 FILLER_382_1037 FILLER_382_1039
# FILLER_382_500 FILLER_382_508 FILLER_382_516 FILLER_382_525
# FILLER_382_533 FILLER_383_1027 FILLER_383_497 FILLER_383_505
# FILLER_383_513 FILLER_383_521 FILLER_383_529 FILLER_383_537
# FILLER_383_545 FILLER_383_776 FILLER_383_784 FILLER_383_792
# FILLER_383_800 FILLER_383_802 FILLER_383_817 FILLER_383_832
# FILLER_383_840 FILLER_383_848 FILLER_383_856 FILLER_383_864
# FILLER_384_838 FILLER_385_501 FILLER_385_509 FILLER_385_513
# FILLER_386_525 FILLER_387_507 FILLER_387_515 FILLER_387_521
# FILLER_387_530 FILLER_38_5792 FILLER_38_5800 FILLER_38_5808
# FILLER_402_5578 FILLER_402_5582 FILLER_402_5595 FILLER_402_5603
# FILLER_402_5611 FILLER_402_5619 FILLER_402_5627 FILLER_403_5586
# FILLER_403_5594 FILLER_403_5602 FILLER_403_5606 FILLER_403_5612
# FILLER_403_5616 FILLER_404_5604 FILLER_404_5612 FILLER_404_5620
# FILLER_405_5591 FILLER_405_5599 FILLER_405_5607 FILLER_405_5615
# FILLER_407_5760 FILLER_407_5768 FILLER_407_5776 FILLER_407_5784
# FILLER_407_5792 FILLER_407_5800 FILLER_408_5785 FILLER_408_5789
# FILLER_408_5797 FILLER_409_5768 FILLER_409_5776 FILLER_409_5782
# FILLER_409_5790 FILLER_409_5792 FILLER_409_5799 FILLER_410_5781
# FILLER_410_5789 FILLER_410_5796 FILLER_411_5778 FILLER_411_5786
# FILLER_411_5788 FILLER_418_600 FILLER_41_535 FILLER_41_808
# FILLER_41_816 FILLER_41_818 FILLER_41_847 FILLER_421_1024
# FILLER_421_583 FILLER_422_1033 FILLER_422_1041 FILLER_422_1049
# FILLER_422_604 FILLER_423_1011 FILLER_423_1019 FILLER_423_1027
# FILLER_423_1029 FILLER_424_1002 FILLER_424_1010 FILLER_424_1015
# FILLER_424_1023 FILLER_424_1031 FILLER_424_1039 FILLER_424_1047
# FILLER_424_1055 FILLER_424_555 FILLER_424_557 FILLER_424_788
# FILLER_424_796 FILLER_425_539 FILLER_425_782 FILLER_425_786
# FILLER_425_788 FILLER_426_1019 FILLER_426_1027 FILLER_426_1035
# FILLER_426_1037 FILLER_427_566 FILLER_427_568 FILLER_427_572
# FILLER_427_783 FILLER_427_791 FILLER_427_799 FILLER_428_783
# FILLER_428_791 FILLER_429_638 FILLER_429_713 FILLER_429_721
# FILLER_429_729 FILLER_429_737 FILLER_429_745 FILLER_429_747
# FILLER_429_753 FILLER_429_761 FILLER_429_769 FILLER_429_777
# FILLER_429_785 FILLER_429_793 FILLER_42_577 FILLER_430_565
# FILLER_430_569 FILLER_430_592 FILLER_430_600 FILLER_430_608
# FILLER_430_612 FILLER_430_708 FILLER_430_712 FILLER_438_5190
# FILLER_438_5198 FILLER_438_5206 FILLER_438_5214 FILLER_438_5222
# FILLER_438_5226 FILLER_439_5187 FILLER_439_5216 FILLER_43_578
# FILLER_441_5224 FILLER_442_5236 FILLER_442_5238 FILLER_442_5676
# FILLER_442_5684 FILLER_442_5692 FILLER_442_5700 FILLER_442_5708
# FILLER_442_5716 FILLER_443_5263 FILLER_443_5271 FILLER_444_5225
# FILLER_444_5229 FILLER_444_5700 FILLER_444_5723 FILLER_445_5216
# FILLER_445_5224 FILLER_445_5232 FILLER_445_5714 FILLER_445_5718
# FILLER_445_5720 FILLER_445_5725 FILLER_446_5738 FILLER_446_5746
# FILLER_446_6005 FILLER_446_6013 FILLER_446_6017 FILLER_447_5224
# FILLER_447_5228 FILLER_447_5237 FILLER_447_5245 FILLER_447_5523
# FILLER_447_5531 FILLER_447_5539 FILLER_447_5547 FILLER_447_5555
# FILLER_447_5693 FILLER_447_5701 FILLER_447_5709 FILLER_447_5717
# FILLER_447_5721 FILLER_448_5509 FILLER_448_5517 FILLER_448_5739
# FILLER_449_5709 FILLER_449_5711 FILLER_450_5849 FILLER_450_5853
# FILLER_450_5855 FILLER_450_5926 FILLER_450_5930 FILLER_451_5507
# FILLER_451_5515 FILLER_451_5517 FILLER_451_5529 FILLER_453_5504
# FILLER_453_5508 FILLER_453_5926 FILLER_453_5928 FILLER_454_5496
# FILLER_454_5504 FILLER_454_5512 FILLER_454_5520 FILLER_454_5529
# FILLER_454_555 FILLER_454_557 FILLER_454_561 FILLER_454_5858
# FILLER_454_5866 FILLER_454_5874 FILLER_455_5517 FILLER_455_5881
# FILLER_455_5896 FILLER_455_5900 FILLER_456_441 FILLER_456_449
# FILLER_456_453 FILLER_456_492 FILLER_456_496 FILLER_456_506
# FILLER_456_510 FILLER_456_5865 FILLER_456_5873 FILLER_456_5877
# FILLER_457_612 FILLER_457_620 FILLER_458_446 FILLER_458_489
# FILLER_458_493 FILLER_45_583 FILLER_461_484 FILLER_464_1004
# FILLER_464_980 FILLER_464_988 FILLER_464_996 FILLER_465_519
# FILLER_465_529 FILLER_465_981 FILLER_465_989 FILLER_466_808
# FILLER_466_812 FILLER_467_1003 FILLER_467_1011 FILLER_467_969
# FILLER_467_973 FILLER_467_979 FILLER_467_987 FILLER_467_995
# FILLER_468_977 FILLER_468_985 FILLER_469_782 FILLER_469_790
# FILLER_469_794 FILLER_469_799 FILLER_469_838 FILLER_470_780
# FILLER_470_788 FILLER_470_790 FILLER_470_805 FILLER_470_813
# FILLER_470_822 FILLER_470_830 FILLER_470_838 FILLER_470_846
# FILLER_470_854 FILLER_470_856 FILLER_471_798 FILLER_471_806
# FILLER_471_808 FILLER_472_825 FILLER_47_559 FILLER_485_5274
# FILLER_485_5282 FILLER_485_5737 FILLER_485_5745 FILLER_486_5721
# FILLER_486_5729 FILLER_486_5737 FILLER_486_5745 FILLER_486_5753
# FILLER_486_5761 FILLER_486_5771 FILLER_487_5265 FILLER_487_5269
# FILLER_487_5765 FILLER_487_651 FILLER_487_744 FILLER_488_5229
# FILLER_489_714 FILLER_490_5275 FILLER_491_5221 FILLER_491_5229
# FILLER_491_5747 FILLER_491_5755 FILLER_491_5763 FILLER_491_5767
# FILLER_491_5771 FILLER_491_5785 FILLER_492_5727 FILLER_492_5735
# FILLER_492_5743 FILLER_492_5748 FILLER_492_5750 FILLER_492_758
# FILLER_492_814 FILLER_493_5269 FILLER_493_5273 FILLER_493_5275
# FILLER_494_5239 FILLER_494_5243 FILLER_494_5248 FILLER_494_5252
# FILLER_494_5361 FILLER_494_5369 FILLER_494_5377 FILLER_494_5385
# FILLER_494_5393 FILLER_494_5764 FILLER_494_5944 FILLER_494_5952
# FILLER_494_5956 FILLER_494_5958 FILLER_494_788 FILLER_495_5343
# FILLER_495_5351 FILLER_495_5355 FILLER_495_5357 FILLER_495_5522
# FILLER_495_613 FILLER_495_617 FILLER_496_5510 FILLER_496_5518
# FILLER_496_5526 FILLER_496_5534 FILLER_496_5949 FILLER_496_5951
# FILLER_498_5504 FILLER_498_5512 FILLER_498_5520 FILLER_498_5524
# FILLER_498_5526 FILLER_498_5533 FILLER_498_5541 FILLER_499_5496
# FILLER_499_5504 FILLER_499_5512 FILLER_499_5520 FILLER_499_5528
# FILLER_499_5536 FILLER_499_6005 FILLER_499_6007 FILLER_499_684
# FILLER_499_686 FILLER_49_663 FILLER_500_6033 FILLER_501_5968
# FILLER_501_5972 FILLER_501_6009 FILLER_501_878 FILLER_502_443
# FILLER_502_5961 FILLER_502_5973 FILLER_502_5977 FILLER_503_5958
# FILLER_503_5966 FILLER_503_5970 FILLER_503_5972 FILLER_503_863
# FILLER_503_879 FILLER_503_887 FILLER_504_884 FILLER_506_432
# FILLER_506_440 FILLER_506_5993 FILLER_506_6001 FILLER_506_6005
# FILLER_506_6007 FILLER_506_714 FILLER_508_897 FILLER_50_495
# FILLER_50_497 FILLER_50_665 FILLER_50_673 FILLER_50_681
# FILLER_50_689 FILLER_50_697 FILLER_50_701 FILLER_50_703
# FILLER_50_999 FILLER_510_6024 FILLER_510_6032 FILLER_510_6040
# FILLER_510_6048 FILLER_510_6056 FILLER_510_6064 FILLER_511_817
# FILLER_511_819 FILLER_511_893 FILLER_511_901 FILLER_511_909
# FILLER_511_917 FILLER_511_925 FILLER_512_898 FILLER_512_907
# FILLER_513_467 FILLER_513_469 FILLER_516_874 FILLER_516_878
# FILLER_517_1005 FILLER_518_1010 FILLER_518_1018 FILLER_518_1026
# FILLER_518_1034 FILLER_518_1042 FILLER_518_1044 FILLER_519_1007
# FILLER_519_1015 FILLER_519_1019 FILLER_519_1021 FILLER_519_1040
# FILLER_520_1033 FILLER_520_1041 FILLER_520_1049 FILLER_520_420
# FILLER_520_422 FILLER_521_1006 FILLER_521_1014 FILLER_521_1022
# FILLER_521_1032 FILLER_522_1014 FILLER_522_1018 FILLER_53_661
# FILLER_53_665 FILLER_542_946 FILLER_542_954 FILLER_542_962
# FILLER_542_970 FILLER_542_978 FILLER_543_874 FILLER_543_943
# FILLER_543_947 FILLER_545_1007 FILLER_545_1015 FILLER_545_1023
# FILLER_545_1031 FILLER_545_1039 FILLER_545_863 FILLER_545_999
# FILLER_546_804 FILLER_546_808 FILLER_546_859 FILLER_546_861
# FILLER_546_868 FILLER_546_888 FILLER_547_852 FILLER_547_854
# FILLER_547_861 FILLER_547_869 FILLER_547_876 FILLER_547_884
# FILLER_548_1001 FILLER_548_1009 FILLER_548_1019 FILLER_548_1027
# FILLER_548_1031 FILLER_549_1007 FILLER_549_1015 FILLER_549_1023
# FILLER_549_1031 FILLER_549_1035 FILLER_549_1042 FILLER_549_1050
# FILLER_549_845 FILLER_551_1024 FILLER_551_1028 FILLER_555_420
# FILLER_555_422 FILLER_55_623 FILLER_55_625 FILLER_55_690
# FILLER_55_698 FILLER_560_428 FILLER_569_420 FILLER_569_422
# FILLER_579_467 FILLER_579_471 FILLER_579_473 FILLER_57_699
# FILLER_580_455 FILLER_580_463 FILLER_580_467 FILLER_582_442
# FILLER_586_433 FILLER_589_432 FILLER_589_436 FILLER_591_467
# FILLER_591_475 FILLER_595_494 FILLER_597_1037 FILLER_597_1039
# FILLER_598_1006 FILLER_598_1014 FILLER_598_1024 FILLER_598_1033
# FILLER_599_1016 FILLER_599_1024 FILLER_599_1028 FILLER_600_1000
# FILLER_600_1002 FILLER_600_1032 FILLER_600_1040 FILLER_600_500
# FILLER_600_508 FILLER_600_996 FILLER_602_1028 FILLER_604_535
# FILLER_604_537 FILLER_604_583 FILLER_605_490 FILLER_605_494
# FILLER_605_550 FILLER_605_552 FILLER_605_831 FILLER_605_845
# FILLER_606_610 FILLER_607_541 FILLER_607_612 FILLER_608_799
# FILLER_609_802 FILLER_609_806 FILLER_610_475 FILLER_610_485
# FILLER_610_493 FILLER_610_497 FILLER_610_600 FILLER_611_757
# FILLER_613_776 FILLER_613_778 FILLER_615_724 FILLER_615_732
# FILLER_615_751 FILLER_615_755 FILLER_615_769 FILLER_615_808
# FILLER_615_810 FILLER_617_792 FILLER_62_1009 FILLER_62_840
# FILLER_62_848 FILLER_62_856 FILLER_62_864 FILLER_62_872
# FILLER_62_880 FILLER_63_5566 FILLER_63_5570 FILLER_63_5572
# FILLER_63_5579 FILLER_63_827 FILLER_64_5567 FILLER_64_5580
# FILLER_64_5593 FILLER_64_788 FILLER_64_796 FILLER_64_804
# FILLER_64_812 FILLER_64_817 FILLER_64_821 FILLER_65_5559
# FILLER_65_5567 FILLER_65_5572 FILLER_65_5580 FILLER_65_5584
# FILLER_65_5590 FILLER_65_785 FILLER_65_793 FILLER_65_801
# FILLER_65_987 FILLER_65_995 FILLER_66_1016 FILLER_66_1020
# FILLER_66_1034 FILLER_66_5551 FILLER_66_5559 FILLER_66_5567
# FILLER_66_5575 FILLER_66_5583 FILLER_66_5587 FILLER_66_5759
# FILLER_66_5767 FILLER_66_5775 FILLER_66_804 FILLER_67_5553
# FILLER_67_5766 FILLER_67_5770 FILLER_67_5778 FILLER_67_5787
# FILLER_67_816 FILLER_67_984 FILLER_67_992 FILLER_67_996
# FILLER_68_1019 FILLER_68_1021 FILLER_68_5759 FILLER_68_5767
# FILLER_68_5775 FILLER_68_5783 FILLER_68_5787 FILLER_68_830
# FILLER_68_979 FILLER_68_983 FILLER_69_1002 FILLER_69_1004
# FILLER_69_5732 FILLER_69_5766 FILLER_69_843 FILLER_69_998
# FILLER_6_1089 FILLER_6_1097 FILLER_70_1014 FILLER_70_1018
# FILLER_70_5733 FILLER_70_5741 FILLER_70_5749 FILLER_70_5757
# FILLER_70_5765 FILLER_70_5767 FILLER_71_1007 FILLER_71_1017
# FILLER_71_1025 FILLER_71_1033 FILLER_71_1041 FILLER_71_1049
# FILLER_71_5162 FILLER_71_5170 FILLER_71_5729 FILLER_71_999
# FILLER_73_5176 FILLER_74_5158 FILLER_74_5166 FILLER_74_5174
# FILLER_74_5182 FILLER_74_5190 FILLER_75_5140 FILLER_75_5148
# FILLER_76_5175 FILLER_76_5183 FILLER_77_5156 FILLER_77_5164
# FILLER_77_5172 FILLER_77_5180 FILLER_78_5156 FILLER_78_5164
# FILLER_78_5168 FILLER_78_649 FILLER_86_682 FILLER_95_696
# FILLER_98_440
