# mmc round2: 302 instances changed, 782 nets routed again
swapped  _29658_                                      OA22x2_ASAP7_75t_L -> OA22x2_ASAP7_75t_SL
swapped  _29660_                                      OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_SL
swapped  _29724_                                      OA22x2_ASAP7_75t_L -> OA22x2_ASAP7_75t_SL
swapped  _33678_                                      OR2x2_ASAP7_75t_L -> OR2x2_ASAP7_75t_SL
swapped  _34724_                                      AO32x1_ASAP7_75t_L -> AO32x1_ASAP7_75t_SL
swapped  _34797_                                      INVx2_ASAP7_75t_L -> INVx2_ASAP7_75t_SL
swapped  _38358_                                      OR2x6_ASAP7_75t_L -> OR2x6_ASAP7_75t_SL
swapped  _38551_                                      INVx4_ASAP7_75t_L -> INVx4_ASAP7_75t_SL
swapped  _38619_                                      AND3x2_ASAP7_75t_L -> AND3x2_ASAP7_75t_SL
swapped  _38620_                                      INVx2_ASAP7_75t_L -> INVx2_ASAP7_75t_SL
swapped  _38621_                                      OA332x2_ASAP7_75t_L -> OA332x2_ASAP7_75t_SL
swapped  _38631_                                      OA331x1_ASAP7_75t_L -> OA331x1_ASAP7_75t_SL
swapped  _38632_                                      OA331x1_ASAP7_75t_L -> OA331x1_ASAP7_75t_SL
swapped  _38633_                                      AND2x2_ASAP7_75t_L -> AND2x2_ASAP7_75t_SL
swapped  _38634_                                      AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL
swapped  _38635_                                      INVx5_ASAP7_75t_L -> INVx5_ASAP7_75t_SL
swapped  _38664_                                      AND2x4_ASAP7_75t_L -> AND2x4_ASAP7_75t_SL
swapped  _38729_                                      OA332x1_ASAP7_75t_L -> OA332x1_ASAP7_75t_SL
swapped  _38730_                                      OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_SL
swapped  _38834_                                      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
swapped  _38839_                                      OR3x2_ASAP7_75t_L -> OR3x2_ASAP7_75t_SL
swapped  _38840_                                      OA332x1_ASAP7_75t_L -> OA332x1_ASAP7_75t_SL
swapped  _38843_                                      OA22x2_ASAP7_75t_L -> OA22x2_ASAP7_75t_SL
swapped  _38844_                                      OA331x1_ASAP7_75t_L -> OA331x1_ASAP7_75t_SL
swapped  _38859_                                      AO32x2_ASAP7_75t_L -> AO32x2_ASAP7_75t_SL
swapped  _38884_                                      OA332x1_ASAP7_75t_L -> OA332x1_ASAP7_75t_SL
swapped  _38885_                                      OA22x2_ASAP7_75t_L -> OA22x2_ASAP7_75t_SL
swapped  _38886_                                      OA331x1_ASAP7_75t_L -> OA331x1_ASAP7_75t_SL
swapped  _38887_                                      OA331x2_ASAP7_75t_L -> OA331x2_ASAP7_75t_SL
swapped  _38888_                                      AO32x1_ASAP7_75t_L -> AO32x1_ASAP7_75t_SL
swapped  _38889_                                      AND2x2_ASAP7_75t_L -> AND2x2_ASAP7_75t_SL
swapped  _38958_                                      AND2x2_ASAP7_75t_L -> AND2x2_ASAP7_75t_SL
swapped  _38962_                                      INVx6_ASAP7_75t_L -> INVx6_ASAP7_75t_SL
swapped  _38990_                                      INVx4_ASAP7_75t_L -> INVx4_ASAP7_75t_SL
swapped  _39138_                                      AO331x1_ASAP7_75t_L -> AO331x1_ASAP7_75t_SL
swapped  _39197_                                      AO331x1_ASAP7_75t_L -> AO331x1_ASAP7_75t_SL
swapped  _39532_                                      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
swapped  _39533_                                      OA332x1_ASAP7_75t_L -> OA332x1_ASAP7_75t_SL
swapped  _39534_                                      OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_SL
swapped  _39535_                                      INVx6_ASAP7_75t_L -> INVx6_ASAP7_75t_SL
swapped  _39545_                                      OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_SL
swapped  _39546_                                      OR2x6_ASAP7_75t_L -> OR2x6_ASAP7_75t_SL
swapped  _39561_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _39581_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _39601_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _39609_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _39621_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _39629_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _39649_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _39665_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _39683_                                      OA332x1_ASAP7_75t_L -> OA332x1_ASAP7_75t_SL
swapped  _39684_                                      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
swapped  _39685_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _39701_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _39726_                                      OA332x1_ASAP7_75t_L -> OA332x1_ASAP7_75t_SL
swapped  _39727_                                      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
swapped  _39728_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _39730_                                      OA222x2_ASAP7_75t_L -> OA222x2_ASAP7_75t_SL
swapped  _39731_                                      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
swapped  _39732_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _39752_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _39769_                                      OA222x2_ASAP7_75t_L -> OA222x2_ASAP7_75t_SL
swapped  _39770_                                      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
swapped  _39771_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _39785_                                      OA332x1_ASAP7_75t_L -> OA332x1_ASAP7_75t_SL
swapped  _39786_                                      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
swapped  _39787_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _39789_                                      OA222x2_ASAP7_75t_L -> OA222x2_ASAP7_75t_SL
swapped  _39790_                                      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
swapped  _39791_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _39805_                                      OA222x2_ASAP7_75t_L -> OA222x2_ASAP7_75t_SL
swapped  _39806_                                      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
swapped  _39807_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _39837_                                      OA222x2_ASAP7_75t_L -> OA222x2_ASAP7_75t_SL
swapped  _39838_                                      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
swapped  _39839_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _39841_                                      OA222x2_ASAP7_75t_L -> OA222x2_ASAP7_75t_SL
swapped  _39842_                                      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
swapped  _39843_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _39853_                                      OA222x2_ASAP7_75t_L -> OA222x2_ASAP7_75t_SL
swapped  _39885_                                      OA222x2_ASAP7_75t_L -> OA222x2_ASAP7_75t_SL
swapped  _39886_                                      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
swapped  _39887_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _39901_                                      OA332x1_ASAP7_75t_L -> OA332x1_ASAP7_75t_SL
swapped  _39902_                                      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
swapped  _39903_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _39905_                                      OA222x2_ASAP7_75t_L -> OA222x2_ASAP7_75t_SL
swapped  _39906_                                      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
swapped  _39907_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _39912_                                      OA222x2_ASAP7_75t_L -> OA222x2_ASAP7_75t_SL
swapped  _39913_                                      OAI21x1_ASAP7_75t_L -> OAI21x1_ASAP7_75t_SL
swapped  _39914_                                      AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL
swapped  _39915_                                      OA222x2_ASAP7_75t_L -> OA222x2_ASAP7_75t_SL
swapped  _39916_                                      OAI21x1_ASAP7_75t_L -> OAI21x1_ASAP7_75t_SL
swapped  _39917_                                      AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL
swapped  _39934_                                      OR2x2_ASAP7_75t_L -> OR2x2_ASAP7_75t_SL
swapped  _39936_                                      INVx5_ASAP7_75t_L -> INVx5_ASAP7_75t_SL
swapped  _39961_                                      OA332x1_ASAP7_75t_L -> OA332x1_ASAP7_75t_SL
swapped  _39962_                                      OAI21x1_ASAP7_75t_L -> OAI21x1_ASAP7_75t_SL
swapped  _39963_                                      AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL
swapped  _39970_                                      OA332x1_ASAP7_75t_L -> OA332x1_ASAP7_75t_SL
swapped  _39971_                                      OAI21x1_ASAP7_75t_L -> OAI21x1_ASAP7_75t_SL
swapped  _39972_                                      AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL
swapped  _40051_                                      OA332x1_ASAP7_75t_L -> OA332x1_ASAP7_75t_SL
swapped  _40052_                                      OAI21x1_ASAP7_75t_L -> OAI21x1_ASAP7_75t_SL
swapped  _40053_                                      AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL
swapped  _40225_                                      INVx6_ASAP7_75t_L -> INVx6_ASAP7_75t_SL
swapped  _40237_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _40299_                                      OA332x1_ASAP7_75t_L -> OA332x1_ASAP7_75t_SL
swapped  _40300_                                      OAI21x1_ASAP7_75t_L -> OAI21x1_ASAP7_75t_SL
swapped  _40301_                                      AO21x2_ASAP7_75t_L -> AO21x2_ASAP7_75t_SL
swapped  _40357_                                      OA222x2_ASAP7_75t_L -> OA222x2_ASAP7_75t_SL
swapped  _40358_                                      OAI21x1_ASAP7_75t_L -> OAI21x1_ASAP7_75t_SL
swapped  _40359_                                      AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL
swapped  _40421_                                      OA222x2_ASAP7_75t_L -> OA222x2_ASAP7_75t_SL
swapped  _40422_                                      OAI21x1_ASAP7_75t_L -> OAI21x1_ASAP7_75t_SL
swapped  _40423_                                      AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL
swapped  _40926_                                      OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_SL
swapped  _40972_                                      OA332x1_ASAP7_75t_L -> OA332x1_ASAP7_75t_SL
swapped  _40973_                                      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
swapped  _40974_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _40990_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _41016_                                      OA332x1_ASAP7_75t_L -> OA332x1_ASAP7_75t_SL
swapped  _41017_                                      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
swapped  _41018_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _41062_                                      OA332x1_ASAP7_75t_L -> OA332x1_ASAP7_75t_SL
swapped  _41064_                                      AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL
swapped  _41074_                                      OA222x2_ASAP7_75t_L -> OA222x2_ASAP7_75t_SL
swapped  _41075_                                      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
swapped  _41076_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _41090_                                      OA332x1_ASAP7_75t_L -> OA332x1_ASAP7_75t_SL
swapped  _41091_                                      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
swapped  _41092_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _41285_                                      OA332x1_ASAP7_75t_L -> OA332x1_ASAP7_75t_SL
swapped  _41286_                                      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
swapped  _41287_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _41318_                                      INVx2_ASAP7_75t_L -> INVx2_ASAP7_75t_SL
swapped  _41319_                                      AO332x1_ASAP7_75t_L -> AO332x1_ASAP7_75t_SL
swapped  _41330_                                      OR2x6_ASAP7_75t_L -> OR2x6_ASAP7_75t_SL
swapped  _41352_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _41372_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _41452_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _41512_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _41543_                                      AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  _41863_                                      OA222x2_ASAP7_75t_L -> OA222x2_ASAP7_75t_SL
swapped  _41864_                                      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
swapped  _41865_                                      AO221x2_ASAP7_75t_L -> AO221x2_ASAP7_75t_SL
swapped  _41923_                                      OA332x1_ASAP7_75t_L -> OA332x1_ASAP7_75t_SL
swapped  _42062_                                      OAI21x1_ASAP7_75t_L -> OAI21x1_ASAP7_75t_SL
swapped  _42063_                                      AO21x2_ASAP7_75t_L -> AO21x2_ASAP7_75t_SL
swapped  _42067_                                      OA222x2_ASAP7_75t_L -> OA222x2_ASAP7_75t_SL
swapped  _42068_                                      OAI21x1_ASAP7_75t_L -> OAI21x1_ASAP7_75t_SL
swapped  _42069_                                      AO21x2_ASAP7_75t_L -> AO21x2_ASAP7_75t_SL
swapped  _46806_                                      INVx2_ASAP7_75t_L -> INVx2_ASAP7_75t_SL
swapped  _46808_                                      AO32x2_ASAP7_75t_L -> AO32x2_ASAP7_75t_SL
swapped  _46809_                                      INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
swapped  _46816_                                      AO33x2_ASAP7_75t_L -> AO33x2_ASAP7_75t_SL
swapped  _46817_                                      AO33x2_ASAP7_75t_L -> AO33x2_ASAP7_75t_SL
swapped  _46818_                                      AO331x1_ASAP7_75t_L -> AO331x1_ASAP7_75t_SL
swapped  _46819_                                      AOI21x1_ASAP7_75t_L -> AOI21x1_ASAP7_75t_SL
swapped  max_length26714                              BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  max_length26804                              BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  max_length26819                              BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  max_length26848                              BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  max_length26857                              BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  max_length26858                              BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  max_length27223                              BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  max_length27814                              BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  max_length27817                              BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer13351                                BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
swapped  rebuffer13539                                BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer14472                                BUFx4f_ASAP7_75t_L -> BUFx4f_ASAP7_75t_SL
swapped  rebuffer15006                                BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
swapped  rebuffer15011                                BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
swapped  rebuffer15014                                BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL
swapped  rebuffer15549                                BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL
swapped  rebuffer15555                                BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
swapped  rebuffer15563                                BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
swapped  rebuffer15565                                BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
swapped  rebuffer16070                                BUFx4f_ASAP7_75t_L -> BUFx4f_ASAP7_75t_SL
swapped  rebuffer16499                                BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer16510                                BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
swapped  rebuffer16511                                BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL
swapped  rebuffer16515                                BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
swapped  rebuffer16526                                BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer16592                                BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
swapped  rebuffer16594                                BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
swapped  rebuffer16612                                BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
swapped  rebuffer16613                                BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL
swapped  rebuffer16614                                BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL
swapped  rebuffer18662                                BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
swapped  rebuffer19559                                BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer19697                                BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer19710                                BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer21226                                BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL
swapped  rebuffer222                                  BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer23309                                BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer23557                                BUFx4f_ASAP7_75t_L -> BUFx4f_ASAP7_75t_SL
swapped  rebuffer23683                                BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL
swapped  rebuffer24700                                BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer24808                                BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer24809                                BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer28481                                BUFx4f_ASAP7_75t_L -> BUFx4f_ASAP7_75t_SL
swapped  rebuffer28505                                BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
swapped  rebuffer29384                                BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer29399                                BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
swapped  rebuffer29843                                BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
swapped  rebuffer300                                  BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer305                                  BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer334                                  BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer335                                  BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer337                                  BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer403                                  BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer547                                  BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer548                                  BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer908                                  BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer909                                  BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer910                                  BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  rebuffer959                                  BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
swapped  remap28617                                   NOR2x1_ASAP7_75t_L -> NOR2x1_ASAP7_75t_SL
swapped  remap28619                                   OAI21x1_ASAP7_75t_L -> OAI21x1_ASAP7_75t_SL
swapped  remap28645                                   NOR2x2_ASAP7_75t_L -> NOR2x2_ASAP7_75t_SL
swapped  remap28646                                   OAI21x1_ASAP7_75t_L -> OAI21x1_ASAP7_75t_SL
swapped  remap28749                                   AND3x2_ASAP7_75t_L -> AND3x2_ASAP7_75t_SL
swapped  remap28919                                   OR2x6_ASAP7_75t_L -> OR2x6_ASAP7_75t_SL
swapped  remap28941                                   NAND2x1_ASAP7_75t_L -> NAND2x1_ASAP7_75t_SL
swapped  remap28950                                   AND2x2_ASAP7_75t_L -> AND2x2_ASAP7_75t_SL
swapped  remap28994                                   OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_SL
swapped  remap28996                                   OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_SL
swapped  remap29009                                   OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_SL
swapped  remap29237                                   NAND2x1_ASAP7_75t_L -> NAND2x1_ASAP7_75t_SL
swapped  remap29869                                   OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_SL
swapped  remap29870                                   OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_SL
swapped  remap29955                                   AO32x2_ASAP7_75t_L -> AO32x2_ASAP7_75t_SL
swapped  remap29956                                   INVx5_ASAP7_75t_L -> INVx5_ASAP7_75t_SL
swapped  remap29977                                   AND2x2_ASAP7_75t_L -> AND2x2_ASAP7_75t_SL
swapped  remap30221                                   AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  remap30796                                   AND3x1_ASAP7_75t_L -> AND3x1_ASAP7_75t_SL
swapped  remap30957                                   NOR2x2_ASAP7_75t_L -> NOR2x2_ASAP7_75t_SL
swapped  remap31467                                   NAND2x1_ASAP7_75t_L -> NAND2x1_ASAP7_75t_SL
swapped  remap31698                                   OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_SL
swapped  remap31704                                   AO22x2_ASAP7_75t_L -> AO22x2_ASAP7_75t_SL
swapped  remap31706                                   AOI22x1_ASAP7_75t_L -> AOI22x1_ASAP7_75t_SL
swapped  remap31932                                   OAI22x1_ASAP7_75t_L -> OAI22x1_ASAP7_75t_SL
swapped  remap31977                                   AO32x2_ASAP7_75t_L -> AO32x2_ASAP7_75t_SL
swapped  remap31998                                   AND3x2_ASAP7_75t_L -> AND3x2_ASAP7_75t_SL
swapped  remap32060                                   INVx8_ASAP7_75t_L -> INVx8_ASAP7_75t_SL
swapped  remap32437                                   OA222x2_ASAP7_75t_L -> OA222x2_ASAP7_75t_SL
swapped  remap37119                                   AND2x2_ASAP7_75t_L -> AND2x2_ASAP7_75t_SL
swapped  remap37120                                   AND2x2_ASAP7_75t_L -> AND2x2_ASAP7_75t_SL
swapped  remap37148                                   AND3x2_ASAP7_75t_L -> AND3x2_ASAP7_75t_SL
swapped  remap37226                                   AO31x2_ASAP7_75t_L -> AO31x2_ASAP7_75t_SL
swapped  remap37367                                   NAND3x1_ASAP7_75t_L -> NAND3x1_ASAP7_75t_SL
swapped  remap37407                                   OR2x6_ASAP7_75t_L -> OR2x6_ASAP7_75t_SL
swapped  remap37440                                   NOR3x1_ASAP7_75t_L -> NOR3x1_ASAP7_75t_SL
swapped  remap37441                                   INVx4_ASAP7_75t_L -> INVx4_ASAP7_75t_SL
swapped  remap37527                                   NAND2x1_ASAP7_75t_L -> NAND2x1_ASAP7_75t_SL
swapped  remap37754                                   NAND2x2_ASAP7_75t_L -> NAND2x2_ASAP7_75t_SL
swapped  remap39272                                   AND3x2_ASAP7_75t_L -> AND3x2_ASAP7_75t_SL
swapped  remap39361                                   NOR2x2_ASAP7_75t_L -> NOR2x2_ASAP7_75t_SL
swapped  remap39367                                   AND2x2_ASAP7_75t_L -> AND2x2_ASAP7_75t_SL
swapped  remap39368                                   AO31x2_ASAP7_75t_L -> AO31x2_ASAP7_75t_SL
swapped  remap39427                                   OR2x6_ASAP7_75t_L -> OR2x6_ASAP7_75t_SL
swapped  remap39565                                   AOI21x1_ASAP7_75t_L -> AOI21x1_ASAP7_75t_SL
swapped  remap39566                                   INVx5_ASAP7_75t_L -> INVx5_ASAP7_75t_SL
swapped  remap39571                                   AO22x2_ASAP7_75t_L -> AO22x2_ASAP7_75t_SL
swapped  remap39605                                   OR2x2_ASAP7_75t_L -> OR2x2_ASAP7_75t_SL
swapped  remap39714                                   INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
swapped  remap39715                                   AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL
swapped  remap40975                                   NOR2x1_ASAP7_75t_L -> NOR2x1_ASAP7_75t_SL
swapped  remap40977                                   OAI21x1_ASAP7_75t_L -> OAI21x1_ASAP7_75t_SL
swapped  remap41019                                   OR2x2_ASAP7_75t_L -> OR2x2_ASAP7_75t_SL
swapped  remap41021                                   AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL
swapped  remap41036                                   NAND2x1_ASAP7_75t_L -> NAND2x1_ASAP7_75t_SL
swapped  remap41037                                   AOI21x1_ASAP7_75t_L -> AOI21x1_ASAP7_75t_SL
swapped  remap41083                                   INVx2_ASAP7_75t_L -> INVx2_ASAP7_75t_SL
swapped  remap41084                                   AND3x4_ASAP7_75t_L -> AND3x4_ASAP7_75t_SL
swapped  remap41111                                   AND2x2_ASAP7_75t_L -> AND2x2_ASAP7_75t_SL
swapped  remap41150                                   AND2x4_ASAP7_75t_L -> AND2x4_ASAP7_75t_SL
swapped  remap41186                                   AO32x2_ASAP7_75t_L -> AO32x2_ASAP7_75t_SL
swapped  remap41220                                   AOI21x1_ASAP7_75t_L -> AOI21x1_ASAP7_75t_SL
swapped  remap41246                                   AND2x2_ASAP7_75t_L -> AND2x2_ASAP7_75t_SL
swapped  remap41247                                   AOI21x1_ASAP7_75t_L -> AOI21x1_ASAP7_75t_SL
swapped  remap41262                                   NOR2x2_ASAP7_75t_L -> NOR2x2_ASAP7_75t_SL
swapped  remap41263                                   INVx4_ASAP7_75t_L -> INVx4_ASAP7_75t_SL
swapped  remap41266                                   OR2x2_ASAP7_75t_L -> OR2x2_ASAP7_75t_SL
swapped  remap41267                                   AOI21x1_ASAP7_75t_L -> AOI21x1_ASAP7_75t_SL
swapped  remap41282                                   NOR2x2_ASAP7_75t_L -> NOR2x2_ASAP7_75t_SL
swapped  remap41283                                   NAND2x2_ASAP7_75t_L -> NAND2x2_ASAP7_75t_SL
swapped  remap41290                                   NAND2x2_ASAP7_75t_L -> NAND2x2_ASAP7_75t_SL
swapped  remap41291                                   NOR2x2_ASAP7_75t_L -> NOR2x2_ASAP7_75t_SL
swapped  remap41292                                   INVx4_ASAP7_75t_L -> INVx4_ASAP7_75t_SL
swapped  remap41301                                   INVx3_ASAP7_75t_L -> INVx3_ASAP7_75t_SL
swapped  remap41302                                   INVx3_ASAP7_75t_L -> INVx3_ASAP7_75t_SL
swapped  remap41303                                   NOR3x2_ASAP7_75t_L -> NOR3x2_ASAP7_75t_SL
swapped  remap41312                                   NAND2x2_ASAP7_75t_L -> NAND2x2_ASAP7_75t_SL
swapped  remap41330                                   OR2x6_ASAP7_75t_L -> OR2x6_ASAP7_75t_SL
swapped  remap41456                                   AO211x2_ASAP7_75t_L -> AO211x2_ASAP7_75t_SL
swapped  remap41463                                   OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_SL
swapped  remap41464                                   AO221x2_ASAP7_75t_L -> AO221x2_ASAP7_75t_SL
swapped  remap41465                                   INVx5_ASAP7_75t_L -> INVx5_ASAP7_75t_SL
swapped  remap41490                                   OAI21x1_ASAP7_75t_L -> OAI21x1_ASAP7_75t_SL
