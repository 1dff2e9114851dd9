2e5589b4d9720f44f60f3a13190ddb1a  build/layout/esp_engine/final.gds
ac987d366c45a27e657c533f90b5ad8b  build/layout/esp_cluster/final.gds
1ce124ef0bcef592384339ff83da43f7  build/eco/layout/esp_engine/final.gds
04e7410a371ad426db0be72a005c7b4f  build/eco/layout/esp_cluster/final.gds
81c605c9086ec832ed83173e16efa117  build/spare/layout/esp_engine/final.gds
c9d179dcca0a2a45020cdfe2475ad428  build/spare/layout/esp_cluster/final.gds
