# mmc_bank round1: 40 instances changed, 137 nets routed again
swapped  _23113_                                      INVx2_ASAP7_75t_R -> INVx2_ASAP7_75t_L
swapped  _23175_                                      INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L
swapped  _23178_                                      INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L
swapped  _23351_                                      OR2x2_ASAP7_75t_R -> OR2x2_ASAP7_75t_L
swapped  _23370_                                      OA222x2_ASAP7_75t_R -> OA222x2_ASAP7_75t_L
swapped  _24090_                                      OA332x1_ASAP7_75t_R -> OA332x1_ASAP7_75t_L
swapped  _24096_                                      AND5x1_ASAP7_75t_R -> AND5x1_ASAP7_75t_L
swapped  _24630_                                      OAI22x1_ASAP7_75t_R -> OAI22x1_ASAP7_75t_L
swapped  _25182_                                      AO32x1_ASAP7_75t_R -> AO32x1_ASAP7_75t_L
swapped  _25184_                                      AO33x2_ASAP7_75t_R -> AO33x2_ASAP7_75t_L
swapped  _35751_                                      OA331x1_ASAP7_75t_R -> OA331x1_ASAP7_75t_L
swapped  _35752_                                      INVx2_ASAP7_75t_R -> INVx2_ASAP7_75t_L
swapped  _35753_                                      AO331x1_ASAP7_75t_R -> AO331x1_ASAP7_75t_L
swapped  _35754_                                      AND3x1_ASAP7_75t_R -> AND3x1_ASAP7_75t_L
swapped  _35846_                                      AND3x1_ASAP7_75t_R -> AND3x1_ASAP7_75t_L
swapped  _35851_                                      NOR2x1_ASAP7_75t_R -> NOR2x1_ASAP7_75t_L
swapped  _35876_                                      OA331x1_ASAP7_75t_R -> OA331x1_ASAP7_75t_L
swapped  _35877_                                      INVx2_ASAP7_75t_R -> INVx2_ASAP7_75t_L
swapped  _35878_                                      AO32x1_ASAP7_75t_R -> AO32x1_ASAP7_75t_L
swapped  _35880_                                      AO32x1_ASAP7_75t_R -> AO32x1_ASAP7_75t_L
swapped  _35881_                                      AO32x1_ASAP7_75t_R -> AO32x1_ASAP7_75t_L
swapped  _36157_                                      NAND2x1_ASAP7_75t_R -> NAND2x1_ASAP7_75t_L
swapped  _36170_                                      AND3x1_ASAP7_75t_R -> AND3x1_ASAP7_75t_L
swapped  _36172_                                      OR3x1_ASAP7_75t_R -> OR3x1_ASAP7_75t_L
swapped  _36173_                                      AO32x1_ASAP7_75t_R -> AO32x1_ASAP7_75t_L
swapped  _36175_                                      NOR2x1_ASAP7_75t_R -> NOR2x1_ASAP7_75t_L
swapped  _36237_                                      AOI211x1_ASAP7_75t_R -> AOI211x1_ASAP7_75t_L
swapped  _36239_                                      OA33x2_ASAP7_75t_R -> OA33x2_ASAP7_75t_L
swapped  _36240_                                      AOI21x1_ASAP7_75t_R -> AOI21x1_ASAP7_75t_L
swapped  _36304_                                      OA332x1_ASAP7_75t_R -> OA332x1_ASAP7_75t_L
swapped  _36306_                                      OR3x1_ASAP7_75t_R -> OR3x1_ASAP7_75t_L
swapped  _36308_                                      AO32x1_ASAP7_75t_R -> AO32x1_ASAP7_75t_L
swapped  _36314_                                      AOI221x1_ASAP7_75t_R -> AOI221x1_ASAP7_75t_L
swapped  rebuffer2459                                 INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L
swapped  rebuffer2460                                 INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L
swapped  rebuffer2637                                 INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L
swapped  rebuffer2638                                 INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L
swapped  rebuffer2934                                 BUFx5_ASAP7_75t_R -> BUFx5_ASAP7_75t_L
swapped  rebuffer5156                                 BUFx3_ASAP7_75t_R -> BUFx3_ASAP7_75t_L
swapped  remap5091                                    OR2x2_ASAP7_75t_R -> OR2x2_ASAP7_75t_L
