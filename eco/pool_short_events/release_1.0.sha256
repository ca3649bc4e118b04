386c70eb303c714c57bb721b4d1d79e6dc64761095542dd187604692fe2eda56  yuma_plu.def
dff0d55ecd43c0017a84963686763f4792811c601caf7608b7bc2597c6b69f95  yuma_plu.v
