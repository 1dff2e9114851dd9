# --------------------------------------------------------------------
# esp_engine_spare.frozen.toml    Engine spare frozen table (generated)
# --------------------------------------------------------------------

# Written by make spare-frozen-tables from the spare plan and the list
# of replaced fill of the spare stage on run E13. The exceptions
# are the spare flip-flops, which the clock-tree check counts as added.

[frozen]
start  = "build/eco/layout/esp_engine/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "spare flip-flops are added with their clock pins tied, off the clock tree; spare and tie cells take the place of fill cells"
except = [
    "spare_01_00",
    "spare_02_00",
    "spare_03_00",
    "spare_04_00",
    "spare_05_00",
    "spare_06_00",
    "spare_07_00",
    "spare_08_00",
    "spare_09_00",
    "spare_11_00",
    "spare_12_00",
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
    "spare_28_00",
    "spare_29_00",
    "spare_30_00",
    "spare_31_00",
    "spare_32_00",
    "spare_33_00",
    "spare_34_00",
    "spare_35_00",
    "spare_36_00",
    "spare_38_00",
    "spare_39_00",
    "spare_43_00",
    "spare_44_00",
]

# Fill cells of the start layout that the spare and tie cells replaced
# FILLER_100_1068 FILLER_100_1076 FILLER_100_1355 FILLER_100_1359
# FILLER_100_1375 FILLER_100_1379 FILLER_100_1384 FILLER_100_1386
# FILLER_100_1390 FILLER_100_1996 FILLER_100_1998 FILLER_100_2007
# FILLER_100_3741 FILLER_100_3745 FILLER_100_3775 FILLER_100_3783
# FILLER_100_3791 FILLER_100_3799 FILLER_100_714 FILLER_100_722
# FILLER_100_730 FILLER_100_739 FILLER_100_747 FILLER_100_755
# FILLER_100_763 FILLER_100_767 FILLER_101_1392 FILLER_101_1405
# FILLER_101_3742 FILLER_101_3750 FILLER_101_3799 FILLER_102_1389
# FILLER_102_3765 FILLER_102_3773 FILLER_102_3781 FILLER_102_3789
# FILLER_102_3797 FILLER_102_722 FILLER_102_726 FILLER_102_762
# FILLER_102_766 FILLER_103_2053 FILLER_103_2061 FILLER_103_2069
# FILLER_103_2077 FILLER_103_2085 FILLER_103_3083 FILLER_103_3091
# FILLER_103_3099 FILLER_103_3107 FILLER_103_3115 FILLER_103_3119
# FILLER_103_3121 FILLER_104_2032 FILLER_104_2040 FILLER_104_3073
# FILLER_104_3077 FILLER_104_759 FILLER_105_2449 FILLER_105_2457
# FILLER_105_2459 FILLER_106_2320 FILLER_106_2340 FILLER_106_2348
# FILLER_106_2356 FILLER_106_2364 FILLER_106_2372 FILLER_106_2481
# FILLER_106_2489 FILLER_106_2497 FILLER_106_2505 FILLER_106_2513
# FILLER_106_2517 FILLER_107_3785 FILLER_108_1562 FILLER_108_1570
# FILLER_108_1578 FILLER_108_1586 FILLER_108_1594 FILLER_108_1602
# FILLER_108_1604 FILLER_108_3758 FILLER_108_3762 FILLER_109_2470
# FILLER_109_3731 FILLER_109_3735 FILLER_109_3737 FILLER_10_3398
# FILLER_10_3406 FILLER_10_3414 FILLER_10_3754 FILLER_10_3762
# FILLER_10_3769 FILLER_113_3902 FILLER_113_3904 FILLER_118_3048
# FILLER_118_3056 FILLER_118_3064 FILLER_118_3072 FILLER_118_3080
# FILLER_118_3088 FILLER_11_3452 FILLER_11_3794 FILLER_11_3802
# FILLER_11_3806 FILLER_11_3808 FILLER_122_3048 FILLER_122_3056
# FILLER_122_3313 FILLER_122_3321 FILLER_122_3347 FILLER_123_3322
# FILLER_123_3326 FILLER_126_3370 FILLER_126_3374 FILLER_126_3535
# FILLER_126_3543 FILLER_126_3606 FILLER_126_3610 FILLER_126_3655
# FILLER_126_3663 FILLER_126_3671 FILLER_126_3673 FILLER_126_3697
# FILLER_126_3699 FILLER_127_3331 FILLER_127_3603 FILLER_128_3089
# FILLER_128_3306 FILLER_128_3310 FILLER_128_3338 FILLER_128_3342
# FILLER_128_3365 FILLER_128_3369 FILLER_128_3567 FILLER_128_3571
# FILLER_129_3307 FILLER_129_3309 FILLER_129_3315 FILLER_129_3328
# FILLER_129_3377 FILLER_129_3540 FILLER_129_3544 FILLER_12_3586
# FILLER_12_3590 FILLER_12_3657 FILLER_12_3665 FILLER_12_3673
# FILLER_12_3808 FILLER_130_3058 FILLER_130_3066 FILLER_130_3070
# FILLER_130_3079 FILLER_130_3095 FILLER_130_3103 FILLER_130_3110
# FILLER_130_3303 FILLER_130_3311 FILLER_130_3315 FILLER_130_3352
# FILLER_130_3564 FILLER_130_3572 FILLER_130_3580 FILLER_130_3585
# FILLER_130_3587 FILLER_130_3593 FILLER_131_3287 FILLER_131_3295
# FILLER_131_3557 FILLER_131_3561 FILLER_131_3568 FILLER_131_3572
# FILLER_131_3574 FILLER_132_3044 FILLER_132_3052 FILLER_132_3060
# FILLER_132_3070 FILLER_132_3665 FILLER_132_3669 FILLER_133_3119
# FILLER_133_3553 FILLER_133_3561 FILLER_134_3636 FILLER_134_3644
# FILLER_134_3648 FILLER_134_3650 FILLER_135_3098 FILLER_135_3106
# FILLER_135_3127 FILLER_135_3586 FILLER_135_3588 FILLER_135_3670
# FILLER_135_3672 FILLER_136_3082 FILLER_136_3086 FILLER_136_3088
# FILLER_136_3093 FILLER_136_3101 FILLER_136_3559 FILLER_136_3567
# FILLER_136_3575 FILLER_136_3583 FILLER_136_3599 FILLER_136_3608
# FILLER_136_3616 FILLER_136_3618 FILLER_137_3066 FILLER_137_3070
# FILLER_137_3663 FILLER_138_3070 FILLER_138_3074 FILLER_138_3076
# FILLER_13_3403 FILLER_13_3411 FILLER_13_3586 FILLER_13_3590
# FILLER_13_3596 FILLER_13_3604 FILLER_13_3613 FILLER_13_3621
# FILLER_13_3623 FILLER_13_3628 FILLER_13_3804 FILLER_13_3812
# FILLER_13_3820 FILLER_13_3824 FILLER_13_3832 FILLER_13_3836
# FILLER_149_3672 FILLER_149_3715 FILLER_149_3723 FILLER_149_3731
# FILLER_149_3735 FILLER_14_3637 FILLER_14_3641 FILLER_14_3805
# FILLER_15_3412 FILLER_15_3416 FILLER_15_3581 FILLER_15_3589
# FILLER_15_3597 FILLER_15_3605 FILLER_15_3609 FILLER_15_3624
# FILLER_15_3628 FILLER_16_3786 FILLER_16_3837 FILLER_17_3394
# FILLER_17_3402 FILLER_17_3410 FILLER_17_3418 FILLER_17_3425
# FILLER_17_3427 FILLER_17_3441 FILLER_17_3641 FILLER_18_3401
# FILLER_18_3409 FILLER_18_3631 FILLER_25_2574 FILLER_25_776
# FILLER_25_784 FILLER_25_792 FILLER_25_800 FILLER_25_808
# FILLER_25_810 FILLER_26_423 FILLER_26_767 FILLER_26_775
# FILLER_27_2268 FILLER_27_2276 FILLER_27_2294 FILLER_27_2546
# FILLER_27_2554 FILLER_27_2562 FILLER_27_2566 FILLER_27_2574
# FILLER_27_2582 FILLER_27_440 FILLER_27_464 FILLER_28_2562
# FILLER_28_2570 FILLER_28_2572 FILLER_28_430 FILLER_28_483
# FILLER_28_741 FILLER_28_745 FILLER_28_761 FILLER_28_769
# FILLER_29_1361 FILLER_29_1365 FILLER_29_1960 FILLER_29_1968
# FILLER_29_1976 FILLER_29_1978 FILLER_29_2246 FILLER_29_2250
# FILLER_29_740 FILLER_29_742 FILLER_30_1628 FILLER_30_163
# FILLER_30_1636 FILLER_30_1957 FILLER_30_2251 FILLER_30_2259
# FILLER_30_2263 FILLER_30_2265 FILLER_30_2271 FILLER_30_2279
# FILLER_30_2287 FILLER_30_2612 FILLER_30_3486 FILLER_30_420
# FILLER_30_424 FILLER_30_440 FILLER_30_444 FILLER_30_446
# FILLER_30_469 FILLER_30_473 FILLER_30_478 FILLER_30_480
# FILLER_31_1006 FILLER_31_1014 FILLER_31_1022 FILLER_31_1030
# FILLER_31_1038 FILLER_31_1374 FILLER_31_1378 FILLER_31_1647
# FILLER_31_1651 FILLER_31_1668 FILLER_31_1951 FILLER_31_1959
# FILLER_31_1963 FILLER_31_1970 FILLER_31_1986 FILLER_31_1994
# FILLER_31_203 FILLER_31_2238 FILLER_31_2246 FILLER_31_2250
# FILLER_31_2290 FILLER_31_2298 FILLER_31_2306 FILLER_31_2314
# FILLER_31_2322 FILLER_31_246 FILLER_31_2587 FILLER_31_2856
# FILLER_31_2860 FILLER_31_2866 FILLER_31_3213 FILLER_31_3221
# FILLER_31_3231 FILLER_31_476 FILLER_31_484 FILLER_31_488
# FILLER_31_998 FILLER_32_1019 FILLER_32_1051 FILLER_32_1055
# FILLER_32_1348 FILLER_32_1375 FILLER_32_1383 FILLER_32_1391
# FILLER_32_1399 FILLER_32_1407 FILLER_32_1926 FILLER_32_1934
# FILLER_32_1942 FILLER_32_1950 FILLER_32_1958 FILLER_32_1962
# FILLER_32_1964 FILLER_32_1977 FILLER_32_2259 FILLER_32_2267
# FILLER_32_2275 FILLER_32_2283 FILLER_32_231 FILLER_32_239
# FILLER_32_243 FILLER_32_3193 FILLER_32_3197 FILLER_32_3522
# FILLER_32_3530 FILLER_32_3768 FILLER_32_409 FILLER_32_417
# FILLER_32_425 FILLER_32_433 FILLER_32_441 FILLER_32_449
# FILLER_32_457 FILLER_32_465 FILLER_32_469 FILLER_32_479
# FILLER_32_483 FILLER_32_724 FILLER_32_728 FILLER_32_733
# FILLER_32_735 FILLER_32_771 FILLER_32_785 FILLER_32_793
# FILLER_33_1039 FILLER_33_1047 FILLER_33_1065 FILLER_33_1073
# FILLER_33_1077 FILLER_33_1379 FILLER_33_1387 FILLER_33_1395
# FILLER_33_1399 FILLER_33_1401 FILLER_33_1613 FILLER_33_1621
# FILLER_33_1629 FILLER_33_1637 FILLER_33_1645 FILLER_33_1653
# FILLER_33_1655 FILLER_33_1965 FILLER_33_1969 FILLER_33_1971
# FILLER_33_1978 FILLER_33_1986 FILLER_33_1993 FILLER_33_1997
# FILLER_33_2001 FILLER_33_2234 FILLER_33_2527 FILLER_33_2535
# FILLER_33_2543 FILLER_33_2547 FILLER_33_2837 FILLER_33_2845
# FILLER_33_2853 FILLER_33_2861 FILLER_33_2869 FILLER_33_2873
# FILLER_33_2875 FILLER_33_2884 FILLER_33_3198 FILLER_33_3202
# FILLER_33_3242 FILLER_33_3250 FILLER_33_3768 FILLER_33_3780
# FILLER_33_414 FILLER_33_479 FILLER_33_483 FILLER_33_736
# FILLER_33_740 FILLER_33_754 FILLER_33_758 FILLER_33_760
# FILLER_34_1045 FILLER_34_1049 FILLER_34_1051 FILLER_34_1345
# FILLER_34_1353 FILLER_34_1374 FILLER_34_1391 FILLER_34_1393
# FILLER_34_1402 FILLER_34_1410 FILLER_34_1637 FILLER_34_1650
# FILLER_34_1658 FILLER_34_1666 FILLER_34_1670 FILLER_34_1957
# FILLER_34_1959 FILLER_34_1975 FILLER_34_1990 FILLER_34_240
# FILLER_34_2598 FILLER_34_2600 FILLER_34_2609 FILLER_34_2888
# FILLER_34_2896 FILLER_34_2898 FILLER_34_3203 FILLER_34_3242
# FILLER_34_3250 FILLER_34_3469 FILLER_34_3477 FILLER_34_3481
# FILLER_34_3483 FILLER_34_3500 FILLER_34_3511 FILLER_34_3513
# FILLER_34_3793 FILLER_34_3795 FILLER_34_422 FILLER_34_426
# FILLER_34_441 FILLER_34_443 FILLER_34_755 FILLER_34_759
# FILLER_34_767 FILLER_34_771 FILLER_35_1028 FILLER_35_1036
# FILLER_35_1038 FILLER_35_1057 FILLER_35_1059 FILLER_35_1641
# FILLER_35_1661 FILLER_35_1663 FILLER_35_1667 FILLER_35_2598
# FILLER_35_2606 FILLER_35_2881 FILLER_35_2889 FILLER_35_2902
# FILLER_35_2923 FILLER_35_3474 FILLER_35_3519 FILLER_35_3530
# FILLER_35_3538 FILLER_35_3782 FILLER_35_3784 FILLER_35_425
# FILLER_35_433 FILLER_35_768 FILLER_35_776 FILLER_35_780
# FILLER_35_782 FILLER_35_798 FILLER_36_1028 FILLER_36_1036
# FILLER_36_1050 FILLER_36_1058 FILLER_36_1066 FILLER_36_1336
# FILLER_36_1344 FILLER_36_1391 FILLER_36_1399 FILLER_36_1407
# FILLER_36_1415 FILLER_36_1423 FILLER_36_1617 FILLER_36_1625
# FILLER_36_1627 FILLER_36_1676 FILLER_36_1680 FILLER_36_1685
# FILLER_36_1689 FILLER_36_1697 FILLER_36_1980 FILLER_36_1984
# FILLER_36_2301 FILLER_36_3251 FILLER_36_3485 FILLER_36_3489
# FILLER_36_3507 FILLER_36_3511 FILLER_36_3528 FILLER_36_3547
# FILLER_36_767 FILLER_37_1049 FILLER_37_1066 FILLER_37_146
# FILLER_37_1627 FILLER_37_1635 FILLER_37_1642 FILLER_37_1644
# FILLER_37_1648 FILLER_37_1656 FILLER_37_1986 FILLER_37_2571
# FILLER_37_2892 FILLER_37_2896 FILLER_37_3176 FILLER_37_3214
# FILLER_37_3222 FILLER_37_3475 FILLER_37_3479 FILLER_37_3506
# FILLER_37_3534 FILLER_38_1657 FILLER_38_189 FILLER_38_197
# FILLER_38_205 FILLER_38_207 FILLER_38_2258 FILLER_38_2262
# FILLER_38_2264 FILLER_38_2277 FILLER_38_249 FILLER_38_2900
# FILLER_38_2904 FILLER_38_3237 FILLER_38_3239 FILLER_38_3491
# FILLER_38_3495 FILLER_38_3734 FILLER_38_3742 FILLER_39_1060
# FILLER_39_3245 FILLER_39_3796 FILLER_39_3809 FILLER_39_3813
# FILLER_40_1648 FILLER_40_2849 FILLER_40_2857 FILLER_40_2859
# FILLER_40_2864 FILLER_40_2888 FILLER_40_2892 FILLER_40_3195
# FILLER_40_3199 FILLER_40_3236 FILLER_40_3238 FILLER_40_3512
# FILLER_40_3777 FILLER_40_3785 FILLER_40_3797 FILLER_40_3817
# FILLER_40_769 FILLER_41_2851 FILLER_41_2894 FILLER_42_185
# FILLER_42_189 FILLER_42_199 FILLER_42_2894 FILLER_42_3227
# FILLER_42_3747 FILLER_42_3751 FILLER_42_3753 FILLER_42_3800
# FILLER_43_3748 FILLER_44_196 FILLER_44_204 FILLER_44_3631
# FILLER_44_3635 FILLER_44_3639 FILLER_44_3647 FILLER_44_3655
# FILLER_44_3663 FILLER_44_3671 FILLER_44_3769 FILLER_44_3777
# FILLER_45_179 FILLER_45_187 FILLER_46_3616 FILLER_46_3624
# FILLER_47_2588 FILLER_47_2596 FILLER_47_2604 FILLER_47_2612
# FILLER_47_2620 FILLER_48_2588 FILLER_48_657 FILLER_48_661
# FILLER_48_672 FILLER_48_680 FILLER_48_688 FILLER_48_696
# FILLER_48_704 FILLER_48_708 FILLER_4_3502 FILLER_4_3510
# FILLER_4_3518 FILLER_4_3526 FILLER_4_3534 FILLER_50_2600
# FILLER_52_3655 FILLER_52_3663 FILLER_52_3671 FILLER_52_3679
# FILLER_52_3687 FILLER_52_3689 FILLER_52_714 FILLER_53_3632
# FILLER_53_3640 FILLER_53_3644 FILLER_54_2455 FILLER_55_2455
# FILLER_55_2463 FILLER_55_2471 FILLER_55_2479 FILLER_55_2487
# FILLER_55_2489 FILLER_56_161 FILLER_57_2812 FILLER_57_2821
# FILLER_57_2829 FILLER_57_2837 FILLER_57_2845 FILLER_57_2853
# FILLER_57_2855 FILLER_58_143 FILLER_58_147 FILLER_58_168
# FILLER_58_176 FILLER_58_1929 FILLER_58_1937 FILLER_58_1945
# FILLER_58_1953 FILLER_58_1957 FILLER_58_1997 FILLER_58_3010
# FILLER_58_3018 FILLER_58_3026 FILLER_58_3034 FILLER_58_3042
# FILLER_58_3050 FILLER_58_3054 FILLER_59_145 FILLER_59_149
# FILLER_59_165 FILLER_59_169 FILLER_59_174 FILLER_59_730
# FILLER_59_738 FILLER_59_742 FILLER_59_744 FILLER_60_112
# FILLER_60_116 FILLER_60_118 FILLER_60_1809 FILLER_60_1817
# FILLER_60_1825 FILLER_60_1833 FILLER_60_1841 FILLER_60_1849
# FILLER_60_1902 FILLER_60_1965 FILLER_60_1967 FILLER_60_2247
# FILLER_60_2488 FILLER_60_2492 FILLER_60_2861 FILLER_60_2877
# FILLER_60_2881 FILLER_60_3116 FILLER_61_1047 FILLER_61_1055
# FILLER_61_1071 FILLER_61_117 FILLER_61_121 FILLER_61_1390
# FILLER_61_157 FILLER_61_159 FILLER_61_1612 FILLER_61_1620
# FILLER_61_1652 FILLER_61_1654 FILLER_61_1660 FILLER_61_1982
# FILLER_61_3476 FILLER_61_724 FILLER_61_767 FILLER_61_771
# FILLER_62_1022 FILLER_62_1030 FILLER_62_1038 FILLER_62_1055
# FILLER_62_1063 FILLER_62_1071 FILLER_62_132 FILLER_62_134
# FILLER_62_1376 FILLER_62_1384 FILLER_62_1392 FILLER_62_1404
# FILLER_62_1412 FILLER_62_1618 FILLER_62_1627 FILLER_62_1635
# FILLER_62_1639 FILLER_62_1641 FILLER_62_1646 FILLER_62_1654
# FILLER_62_1658 FILLER_62_176 FILLER_62_2268 FILLER_62_2272
# FILLER_62_2528 FILLER_62_2536 FILLER_62_2889 FILLER_62_2893
# FILLER_62_2902 FILLER_62_2915 FILLER_62_3757 FILLER_62_418
# FILLER_62_426 FILLER_62_430 FILLER_62_451 FILLER_62_459
# FILLER_62_467 FILLER_62_475 FILLER_62_483 FILLER_63_1047
# FILLER_63_1376 FILLER_63_1380 FILLER_63_1410 FILLER_63_1965
# FILLER_63_1967 FILLER_63_2560 FILLER_63_2876 FILLER_63_2880
# FILLER_63_2884 FILLER_63_2892 FILLER_63_3163 FILLER_63_3474
# FILLER_63_3478 FILLER_63_442 FILLER_63_444 FILLER_63_725
# FILLER_63_729 FILLER_63_731 FILLER_63_767 FILLER_64_1028
# FILLER_64_1040 FILLER_64_1062 FILLER_64_1360 FILLER_64_1364
# FILLER_64_1381 FILLER_64_149 FILLER_64_1651 FILLER_64_1930
# FILLER_64_1952 FILLER_64_1960 FILLER_64_2004 FILLER_64_2008
# FILLER_64_2232 FILLER_64_2240 FILLER_64_2242 FILLER_64_2250
# FILLER_64_2254 FILLER_64_2530 FILLER_64_2534 FILLER_64_2536
# FILLER_64_2572 FILLER_64_2576 FILLER_64_2872 FILLER_64_2874
# FILLER_64_3198 FILLER_64_3206 FILLER_64_3488 FILLER_64_3490
# FILLER_64_3508 FILLER_64_3516 FILLER_64_767 FILLER_65_1029
# FILLER_65_1037 FILLER_65_1041 FILLER_65_1049 FILLER_65_1053
# FILLER_65_1060 FILLER_65_1064 FILLER_65_124 FILLER_65_128
# FILLER_65_1362 FILLER_65_1370 FILLER_65_138 FILLER_65_1381
# FILLER_65_142 FILLER_65_1610 FILLER_65_1612 FILLER_65_178
# FILLER_65_1921 FILLER_65_1929 FILLER_65_1973 FILLER_65_2302
# FILLER_65_2881 FILLER_65_2883 FILLER_65_2889 FILLER_65_2931
# FILLER_65_2935 FILLER_65_3159 FILLER_65_3174 FILLER_65_3182
# FILLER_65_3442 FILLER_65_3450 FILLER_65_3458 FILLER_65_3470
# FILLER_65_3478 FILLER_65_3521 FILLER_65_3787 FILLER_65_3789
# FILLER_65_3794 FILLER_65_3802 FILLER_65_3806 FILLER_65_448
# FILLER_65_704 FILLER_65_712 FILLER_65_717 FILLER_65_725
# FILLER_65_733 FILLER_65_741 FILLER_65_745 FILLER_65_771
# FILLER_65_773 FILLER_66_1051 FILLER_66_1055 FILLER_66_1057
# FILLER_66_1357 FILLER_66_1365 FILLER_66_1367 FILLER_66_1377
# FILLER_66_1381 FILLER_66_155 FILLER_66_1617 FILLER_66_1621
# FILLER_66_1998 FILLER_66_2002 FILLER_66_2545 FILLER_66_2553
# FILLER_66_2561 FILLER_66_2569 FILLER_66_2577 FILLER_66_2871
# FILLER_66_3767 FILLER_66_3775 FILLER_66_405 FILLER_66_413
# FILLER_66_417 FILLER_66_419 FILLER_66_760 FILLER_67_152
# FILLER_67_156 FILLER_67_1645 FILLER_67_1647 FILLER_67_1957
# FILLER_67_2232 FILLER_67_2247 FILLER_67_2255 FILLER_67_2263
# FILLER_67_2265 FILLER_67_2578 FILLER_67_2582 FILLER_67_2586
# FILLER_67_2590 FILLER_67_2874 FILLER_67_2882 FILLER_67_2891
# FILLER_67_3172 FILLER_67_3180 FILLER_67_3192 FILLER_67_3200
# FILLER_67_3205 FILLER_67_3209 FILLER_67_3789 FILLER_67_3793
# FILLER_67_473 FILLER_67_481 FILLER_67_485 FILLER_67_495
# FILLER_67_497 FILLER_67_734 FILLER_67_738 FILLER_68_1377
# FILLER_68_1385 FILLER_68_1393 FILLER_68_1407 FILLER_68_1602
# FILLER_68_1606 FILLER_68_1608 FILLER_68_1613 FILLER_68_1617
# FILLER_68_1635 FILLER_68_1646 FILLER_68_1654 FILLER_68_1658
# FILLER_68_1660 FILLER_68_1966 FILLER_68_1980 FILLER_68_1988
# FILLER_68_2216 FILLER_68_2224 FILLER_68_2228 FILLER_68_2583
# FILLER_68_2585 FILLER_68_2893 FILLER_68_2901 FILLER_68_3157
# FILLER_68_3159 FILLER_68_3207 FILLER_68_3215 FILLER_68_3479
# FILLER_68_726 FILLER_68_734 FILLER_68_742 FILLER_68_744
# FILLER_69_152 FILLER_69_2274 FILLER_69_2282 FILLER_69_2286
# FILLER_69_2296 FILLER_69_2304 FILLER_69_2538 FILLER_69_2546
# FILLER_69_2550 FILLER_69_2554 FILLER_69_2575 FILLER_69_2886
# FILLER_69_2890 FILLER_69_2900 FILLER_69_2904 FILLER_69_3192
# FILLER_69_3194 FILLER_69_3207 FILLER_69_3211 FILLER_69_3468
# FILLER_69_3472 FILLER_69_3736 FILLER_69_3775 FILLER_69_3783
# FILLER_69_3801 FILLER_69_3809 FILLER_69_452 FILLER_69_456
# FILLER_69_458 FILLER_6_3540 FILLER_6_3544 FILLER_6_3765
# FILLER_6_3777 FILLER_6_3785 FILLER_6_3787 FILLER_6_3792
# FILLER_6_3796 FILLER_6_3798 FILLER_70_1388 FILLER_70_1392
# FILLER_70_1574 FILLER_70_1582 FILLER_70_1590 FILLER_70_1598
# FILLER_70_1606 FILLER_70_1614 FILLER_70_1618 FILLER_70_1636
# FILLER_70_1640 FILLER_70_1642 FILLER_70_2549 FILLER_70_2557
# FILLER_70_3164 FILLER_70_3504 FILLER_70_435 FILLER_70_443
# FILLER_70_975 FILLER_71_1001 FILLER_71_1005 FILLER_71_2873
# FILLER_71_2881 FILLER_71_2909 FILLER_71_3148 FILLER_71_3152
# FILLER_71_3169 FILLER_71_3177 FILLER_71_3179 FILLER_71_3459
# FILLER_71_3510 FILLER_71_3518 FILLER_71_3795 FILLER_71_3799
# FILLER_71_3813 FILLER_71_3815 FILLER_71_477 FILLER_71_485
# FILLER_71_493 FILLER_71_501 FILLER_71_957 FILLER_71_969
# FILLER_71_977 FILLER_71_985 FILLER_71_993 FILLER_72_2194
# FILLER_72_2202 FILLER_72_2210 FILLER_72_2218 FILLER_72_2226
# FILLER_72_2230 FILLER_72_2259 FILLER_72_2267 FILLER_72_3458
# FILLER_72_3462 FILLER_72_3489 FILLER_72_3493 FILLER_72_3520
# FILLER_72_3744 FILLER_72_3752 FILLER_72_3761 FILLER_72_3765
# FILLER_72_458 FILLER_72_460 FILLER_72_466 FILLER_72_508
# FILLER_73_1445 FILLER_73_1454 FILLER_73_1462 FILLER_73_1470
# FILLER_73_1478 FILLER_73_1486 FILLER_73_1488 FILLER_73_2211
# FILLER_73_3209 FILLER_73_3749 FILLER_73_3788 FILLER_73_3796
# FILLER_73_453 FILLER_74_1450 FILLER_74_2206 FILLER_75_472
# FILLER_77_2825 FILLER_77_2833 FILLER_77_2841 FILLER_77_2849
# FILLER_77_2857 FILLER_77_2865 FILLER_78_839 FILLER_79_191
# FILLER_79_834 FILLER_79_842 FILLER_79_850 FILLER_79_858
# FILLER_79_866 FILLER_7_3381 FILLER_7_3420 FILLER_81_168
# FILLER_81_172 FILLER_81_214 FILLER_82_243 FILLER_82_2844
# FILLER_83_174 FILLER_83_176 FILLER_83_222 FILLER_85_161
# FILLER_85_165 FILLER_85_210 FILLER_85_220 FILLER_85_222
# FILLER_85_227 FILLER_85_229 FILLER_85_236 FILLER_85_244
# FILLER_86_1403 FILLER_86_1416 FILLER_86_1424 FILLER_86_1432
# FILLER_86_1440 FILLER_86_1448 FILLER_86_242 FILLER_86_246
# FILLER_86_252 FILLER_86_256 FILLER_86_268 FILLER_86_3518
# FILLER_86_3526 FILLER_86_3534 FILLER_86_3542 FILLER_86_3550
# FILLER_87_3177 FILLER_87_3185 FILLER_87_3509 FILLER_87_3517
# FILLER_87_786 FILLER_88_2870 FILLER_88_3168 FILLER_88_3172
# FILLER_88_3186 FILLER_88_3194 FILLER_88_446 FILLER_88_450
# FILLER_88_452 FILLER_89_1002 FILLER_89_1010 FILLER_89_1018
# FILLER_89_1026 FILLER_89_1672 FILLER_89_2611 FILLER_89_2852
# FILLER_89_2860 FILLER_89_2864 FILLER_89_3198 FILLER_89_3200
# FILLER_89_3468 FILLER_89_3480 FILLER_89_3493 FILLER_89_3501
# FILLER_89_440 FILLER_89_986 FILLER_89_994 FILLER_8_3315
# FILLER_8_3323 FILLER_8_3329 FILLER_8_3337 FILLER_8_3345
# FILLER_8_3353 FILLER_8_3361 FILLER_8_3843 FILLER_90_1988
# FILLER_90_1996 FILLER_90_2004 FILLER_90_2872 FILLER_90_2874
# FILLER_90_3191 FILLER_90_3199 FILLER_90_3205 FILLER_90_3209
# FILLER_90_3787 FILLER_91_1022 FILLER_91_1392 FILLER_91_1396
# FILLER_91_1626 FILLER_91_1635 FILLER_91_1639 FILLER_91_1680
# FILLER_91_1956 FILLER_91_1960 FILLER_91_2295 FILLER_91_2303
# FILLER_91_2580 FILLER_91_2584 FILLER_91_2586 FILLER_91_2602
# FILLER_91_2610 FILLER_91_2614 FILLER_91_2621 FILLER_91_2870
# FILLER_91_2878 FILLER_91_2882 FILLER_91_2884 FILLER_91_3152
# FILLER_91_3160 FILLER_91_3193 FILLER_91_3441 FILLER_91_3449
# FILLER_91_3457 FILLER_91_3463 FILLER_91_3465 FILLER_91_425
# FILLER_91_429 FILLER_91_466 FILLER_91_479 FILLER_91_487
# FILLER_92_1045 FILLER_92_1058 FILLER_92_1066 FILLER_92_1635
# FILLER_92_1639 FILLER_92_1652 FILLER_92_1664 FILLER_92_1672
# FILLER_92_1680 FILLER_92_2271 FILLER_92_2279 FILLER_92_2287
# FILLER_92_2289 FILLER_92_2299 FILLER_92_2301 FILLER_92_2310
# FILLER_92_2318 FILLER_92_2326 FILLER_92_2571 FILLER_92_2575
# FILLER_92_2611 FILLER_92_2619 FILLER_92_2872 FILLER_92_2876
# FILLER_92_293 FILLER_92_3181 FILLER_92_3183 FILLER_92_3492
# FILLER_92_3751 FILLER_92_3761 FILLER_92_3769 FILLER_92_3773
# FILLER_92_3775 FILLER_92_3786 FILLER_92_3790 FILLER_92_3796
# FILLER_92_3804 FILLER_92_460 FILLER_93_2017 FILLER_93_2021
# FILLER_93_208 FILLER_93_212 FILLER_93_2566 FILLER_93_2614
# FILLER_93_2622 FILLER_93_281 FILLER_93_285 FILLER_93_289
# FILLER_93_2893 FILLER_93_293 FILLER_93_3163 FILLER_93_3165
# FILLER_93_3187 FILLER_93_3191 FILLER_93_3202 FILLER_93_3443
# FILLER_93_3451 FILLER_93_3455 FILLER_93_3464 FILLER_93_3468
# FILLER_93_3470 FILLER_93_3506 FILLER_93_3514 FILLER_93_3522
# FILLER_93_431 FILLER_93_439 FILLER_93_483 FILLER_94_1053
# FILLER_94_1066 FILLER_94_1074 FILLER_94_1080 FILLER_94_1088
# FILLER_94_1096 FILLER_94_1098 FILLER_94_1637 FILLER_94_1645
# FILLER_94_1678 FILLER_94_2622 FILLER_94_2630 FILLER_94_3154
# FILLER_94_3178 FILLER_94_3182 FILLER_94_3479 FILLER_94_3487
# FILLER_94_3495 FILLER_94_465 FILLER_94_469 FILLER_94_485
# FILLER_94_487 FILLER_94_756 FILLER_95_1382 FILLER_95_1390
# FILLER_95_1634 FILLER_95_1636 FILLER_95_1644 FILLER_95_1652
# FILLER_95_1660 FILLER_95_1675 FILLER_95_1962 FILLER_95_1970
# FILLER_95_1978 FILLER_95_2020 FILLER_95_2028 FILLER_95_2271
# FILLER_95_2273 FILLER_95_2561 FILLER_95_2577 FILLER_95_2581
# FILLER_95_2840 FILLER_95_2842 FILLER_95_2851 FILLER_95_2859
# FILLER_95_2903 FILLER_95_2905 FILLER_95_301 FILLER_95_3179
# FILLER_95_3187 FILLER_95_3191 FILLER_95_3193 FILLER_95_463
# FILLER_95_471 FILLER_95_737 FILLER_95_745 FILLER_96_1062
# FILLER_96_1066 FILLER_96_1068 FILLER_96_1343 FILLER_96_1351
# FILLER_96_1382 FILLER_96_1390 FILLER_96_1417 FILLER_96_1637
# FILLER_96_1641 FILLER_96_1997 FILLER_96_2001 FILLER_96_2264
# FILLER_96_2272 FILLER_96_2280 FILLER_96_2552 FILLER_96_2556
# FILLER_96_2558 FILLER_96_272 FILLER_96_276 FILLER_96_471
# FILLER_96_737 FILLER_96_745 FILLER_96_753 FILLER_96_765
# FILLER_97_1043 FILLER_97_1045 FILLER_97_1058 FILLER_97_1060
# FILLER_97_1064 FILLER_97_1068 FILLER_97_1358 FILLER_97_1366
# FILLER_97_1368 FILLER_97_1417 FILLER_97_1954 FILLER_97_1958
# FILLER_97_2252 FILLER_97_2843 FILLER_97_2847 FILLER_97_3498
# FILLER_97_3743 FILLER_97_3745 FILLER_97_3805 FILLER_97_435
# FILLER_97_439 FILLER_97_473 FILLER_97_477 FILLER_98_1081
# FILLER_98_1085 FILLER_98_1390 FILLER_98_1394 FILLER_98_1407
# FILLER_98_1411 FILLER_98_1954 FILLER_98_2300 FILLER_98_2308
# FILLER_98_2312 FILLER_98_2318 FILLER_98_2326 FILLER_98_2586
# FILLER_98_2590 FILLER_98_2874 FILLER_98_2882 FILLER_98_2890
# FILLER_98_3168 FILLER_98_3176 FILLER_98_3746 FILLER_98_3767
# FILLER_98_3771 FILLER_98_3775 FILLER_98_3777 FILLER_98_464
# FILLER_98_466 FILLER_98_485 FILLER_99_1069 FILLER_99_1077
# FILLER_99_1085 FILLER_99_1408 FILLER_99_1990 FILLER_99_1998
# FILLER_99_2867 FILLER_99_2871 FILLER_99_2873 FILLER_99_3799
# FILLER_99_470 FILLER_9_3400 FILLER_9_3609 FILLER_9_3613
# FILLER_9_3615 FILLER_9_3804 FILLER_9_3808
