# mmc round1: 195 instances changed, 124 nets routed again
removed  hold32648                                    HB1xp67_ASAP7_75t_R
removed  hold32650                                    HB1xp67_ASAP7_75t_R
removed  hold40350                                    HB2xp67_ASAP7_75t_R
removed  hold40353                                    HB2xp67_ASAP7_75t_R
removed  hold40354                                    HB2xp67_ASAP7_75t_R
removed  hold40355                                    HB2xp67_ASAP7_75t_R
removed  hold40389                                    HB2xp67_ASAP7_75t_R
removed  hold40397                                    HB2xp67_ASAP7_75t_R
removed  hold40421                                    HB2xp67_ASAP7_75t_R
removed  hold40444                                    HB2xp67_ASAP7_75t_R
removed  hold40453                                    HB2xp67_ASAP7_75t_R
removed  hold40558                                    HB1xp67_ASAP7_75t_R
removed  hold40575                                    HB1xp67_ASAP7_75t_R
removed  hold40615                                    HB1xp67_ASAP7_75t_R
removed  hold40653                                    HB1xp67_ASAP7_75t_R
removed  hold40685                                    HB1xp67_ASAP7_75t_R
removed  hold40707                                    HB1xp67_ASAP7_75t_R
removed  hold40721                                    HB1xp67_ASAP7_75t_R
removed  hold40734                                    HB1xp67_ASAP7_75t_R
removed  hold40757                                    HB1xp67_ASAP7_75t_R
removed  hold40759                                    HB1xp67_ASAP7_75t_R
removed  hold40776                                    HB1xp67_ASAP7_75t_R
removed  hold40780                                    HB1xp67_ASAP7_75t_R
removed  hold40930                                    HB2xp67_ASAP7_75t_R
removed  hold40934                                    HB2xp67_ASAP7_75t_R
removed  hold40946                                    HB2xp67_ASAP7_75t_R
removed  hold40950                                    HB2xp67_ASAP7_75t_R
removed  hold40954                                    HB2xp67_ASAP7_75t_R
removed  hold40955                                    HB2xp67_ASAP7_75t_R
removed  hold40957                                    HB2xp67_ASAP7_75t_R
removed  hold40959                                    HB2xp67_ASAP7_75t_R
removed  hold40970                                    HB2xp67_ASAP7_75t_R
removed  hold40973                                    HB2xp67_ASAP7_75t_R
removed  hold40975                                    HB2xp67_ASAP7_75t_R
removed  hold40983                                    HB2xp67_ASAP7_75t_R
removed  hold41001                                    HB2xp67_ASAP7_75t_R
removed  hold41007                                    HB2xp67_ASAP7_75t_R
removed  hold41009                                    HB2xp67_ASAP7_75t_R
removed  hold41010                                    HB1xp67_ASAP7_75t_R
removed  hold41012                                    HB2xp67_ASAP7_75t_R
removed  hold41018                                    HB1xp67_ASAP7_75t_R
removed  hold41020                                    HB1xp67_ASAP7_75t_R
removed  hold41025                                    HB1xp67_ASAP7_75t_R
removed  hold41026                                    HB1xp67_ASAP7_75t_R
removed  hold41033                                    HB1xp67_ASAP7_75t_R
removed  hold41036                                    HB1xp67_ASAP7_75t_R
removed  hold41054                                    HB1xp67_ASAP7_75t_R
removed  hold41056                                    HB1xp67_ASAP7_75t_R
removed  hold41057                                    HB1xp67_ASAP7_75t_R
removed  hold41067                                    HB1xp67_ASAP7_75t_R
removed  hold41068                                    HB1xp67_ASAP7_75t_R
removed  hold41074                                    HB1xp67_ASAP7_75t_R
removed  hold41084                                    HB1xp67_ASAP7_75t_R
removed  hold41085                                    HB1xp67_ASAP7_75t_R
removed  hold41092                                    HB1xp67_ASAP7_75t_R
removed  hold41095                                    HB1xp67_ASAP7_75t_R
removed  hold41100                                    HB1xp67_ASAP7_75t_R
removed  hold41113                                    HB1xp67_ASAP7_75t_R
removed  hold41116                                    HB1xp67_ASAP7_75t_R
removed  hold41118                                    HB1xp67_ASAP7_75t_R
removed  hold41152                                    HB1xp67_ASAP7_75t_R
removed  hold41155                                    HB1xp67_ASAP7_75t_R
removed  hold41156                                    HB1xp67_ASAP7_75t_R
removed  hold41163                                    HB1xp67_ASAP7_75t_R
removed  hold41165                                    HB1xp67_ASAP7_75t_R
removed  hold41170                                    HB1xp67_ASAP7_75t_R
removed  hold41172                                    HB1xp67_ASAP7_75t_R
removed  hold41176                                    HB1xp67_ASAP7_75t_R
removed  hold41178                                    HB1xp67_ASAP7_75t_R
removed  hold41191                                    HB1xp67_ASAP7_75t_R
removed  hold41195                                    HB1xp67_ASAP7_75t_R
removed  hold41199                                    HB1xp67_ASAP7_75t_R
removed  hold41202                                    HB1xp67_ASAP7_75t_R
removed  hold41204                                    HB1xp67_ASAP7_75t_R
removed  hold41210                                    HB1xp67_ASAP7_75t_R
removed  hold41218                                    HB1xp67_ASAP7_75t_R
removed  hold41221                                    HB1xp67_ASAP7_75t_R
removed  hold41238                                    HB1xp67_ASAP7_75t_R
removed  hold41249                                    HB1xp67_ASAP7_75t_R
removed  hold41261                                    HB1xp67_ASAP7_75t_R
removed  hold41264                                    HB1xp67_ASAP7_75t_R
removed  hold41274                                    HB1xp67_ASAP7_75t_R
removed  hold41275                                    HB1xp67_ASAP7_75t_R
removed  hold41277                                    HB1xp67_ASAP7_75t_R
removed  hold41280                                    HB1xp67_ASAP7_75t_R
removed  hold41284                                    HB1xp67_ASAP7_75t_R
removed  hold41288                                    HB1xp67_ASAP7_75t_R
removed  hold41292                                    HB1xp67_ASAP7_75t_R
removed  hold41294                                    HB1xp67_ASAP7_75t_R
removed  hold41295                                    HB1xp67_ASAP7_75t_R
removed  hold41297                                    HB1xp67_ASAP7_75t_R
removed  hold41304                                    HB1xp67_ASAP7_75t_R
removed  hold41309                                    HB1xp67_ASAP7_75t_R
removed  hold41315                                    HB1xp67_ASAP7_75t_R
removed  hold41325                                    HB1xp67_ASAP7_75t_R
removed  hold41328                                    HB1xp67_ASAP7_75t_R
removed  hold41339                                    HB1xp67_ASAP7_75t_R
removed  hold41341                                    HB1xp67_ASAP7_75t_R
removed  hold41348                                    HB1xp67_ASAP7_75t_R
removed  hold41363                                    HB1xp67_ASAP7_75t_R
removed  hold41370                                    HB1xp67_ASAP7_75t_R
removed  hold41396                                    HB1xp67_ASAP7_75t_R
removed  hold41602                                    HB1xp67_ASAP7_75t_R
removed  hold41649                                    HB2xp67_ASAP7_75t_R
removed  hold41691                                    HB2xp67_ASAP7_75t_R
removed  hold41747                                    HB1xp67_ASAP7_75t_R
removed  hold41809                                    HB1xp67_ASAP7_75t_R
removed  hold41836                                    HB1xp67_ASAP7_75t_R
removed  hold41843                                    HB1xp67_ASAP7_75t_R
removed  hold41856                                    BUFx2_ASAP7_75t_R
removed  hold41867                                    HB1xp67_ASAP7_75t_R
removed  hold41877                                    HB1xp67_ASAP7_75t_R
removed  hold41941                                    HB1xp67_ASAP7_75t_R
removed  hold41946                                    BUFx2_ASAP7_75t_R
removed  hold41960                                    HB1xp67_ASAP7_75t_R
removed  hold41966                                    BUFx2_ASAP7_75t_R
removed  hold41970                                    HB1xp67_ASAP7_75t_R
removed  hold41974                                    HB1xp67_ASAP7_75t_R
removed  hold41980                                    HB1xp67_ASAP7_75t_R
removed  hold42002                                    HB1xp67_ASAP7_75t_R
removed  hold42015                                    HB1xp67_ASAP7_75t_R
removed  hold42016                                    HB1xp67_ASAP7_75t_R
removed  hold42030                                    HB1xp67_ASAP7_75t_R
removed  hold42048                                    HB1xp67_ASAP7_75t_R
removed  hold42055                                    HB1xp67_ASAP7_75t_R
removed  hold42062                                    HB1xp67_ASAP7_75t_R
removed  hold42066                                    HB1xp67_ASAP7_75t_R
removed  hold42068                                    HB1xp67_ASAP7_75t_R
removed  hold42070                                    HB1xp67_ASAP7_75t_R
removed  hold42071                                    HB1xp67_ASAP7_75t_R
removed  hold42083                                    HB1xp67_ASAP7_75t_R
removed  hold42101                                    HB1xp67_ASAP7_75t_R
removed  hold42111                                    HB1xp67_ASAP7_75t_R
removed  hold42114                                    HB1xp67_ASAP7_75t_R
removed  hold42127                                    HB1xp67_ASAP7_75t_R
removed  hold42133                                    HB1xp67_ASAP7_75t_R
removed  hold42158                                    HB1xp67_ASAP7_75t_R
removed  hold42160                                    HB1xp67_ASAP7_75t_R
removed  hold42187                                    HB1xp67_ASAP7_75t_R
removed  hold42196                                    HB1xp67_ASAP7_75t_R
removed  hold42205                                    HB1xp67_ASAP7_75t_R
removed  hold42209                                    HB1xp67_ASAP7_75t_R
removed  hold42321                                    HB1xp67_ASAP7_75t_R
removed  hold42332                                    HB1xp67_ASAP7_75t_R
removed  hold42341                                    HB1xp67_ASAP7_75t_R
removed  hold42354                                    HB1xp67_ASAP7_75t_R
removed  hold42736                                    HB1xp67_ASAP7_75t_R
removed  hold42737                                    HB1xp67_ASAP7_75t_R
removed  hold42738                                    HB1xp67_ASAP7_75t_R
removed  hold42757                                    HB1xp67_ASAP7_75t_R
removed  hold42758                                    HB1xp67_ASAP7_75t_R
removed  hold42760                                    HB1xp67_ASAP7_75t_R
removed  hold42762                                    HB1xp67_ASAP7_75t_R
removed  hold42763                                    HB1xp67_ASAP7_75t_R
removed  hold42769                                    HB1xp67_ASAP7_75t_R
removed  hold42771                                    HB1xp67_ASAP7_75t_R
removed  hold42774                                    HB1xp67_ASAP7_75t_R
removed  hold42778                                    HB1xp67_ASAP7_75t_R
removed  hold42779                                    HB1xp67_ASAP7_75t_R
removed  hold42782                                    HB1xp67_ASAP7_75t_R
removed  hold42786                                    HB1xp67_ASAP7_75t_R
removed  hold42787                                    HB1xp67_ASAP7_75t_R
removed  hold42789                                    HB1xp67_ASAP7_75t_R
removed  hold42790                                    HB1xp67_ASAP7_75t_R
removed  hold42797                                    HB1xp67_ASAP7_75t_R
removed  hold42799                                    HB1xp67_ASAP7_75t_R
removed  hold42800                                    HB1xp67_ASAP7_75t_R
removed  hold42803                                    HB1xp67_ASAP7_75t_R
removed  hold42804                                    HB1xp67_ASAP7_75t_R
removed  hold42806                                    HB1xp67_ASAP7_75t_R
removed  hold42807                                    HB1xp67_ASAP7_75t_R
removed  hold42808                                    HB1xp67_ASAP7_75t_R
removed  hold42809                                    HB1xp67_ASAP7_75t_R
removed  hold42810                                    HB1xp67_ASAP7_75t_R
removed  hold42858                                    HB1xp67_ASAP7_75t_R
removed  hold42864                                    HB1xp67_ASAP7_75t_R
removed  hold42865                                    HB1xp67_ASAP7_75t_R
removed  hold42872                                    HB1xp67_ASAP7_75t_R
removed  hold42877                                    HB1xp67_ASAP7_75t_R
removed  hold42878                                    HB1xp67_ASAP7_75t_R
removed  hold42879                                    HB1xp67_ASAP7_75t_R
removed  hold42881                                    HB1xp67_ASAP7_75t_R
removed  hold42884                                    HB1xp67_ASAP7_75t_R
removed  hold42886                                    HB1xp67_ASAP7_75t_R
removed  hold42892                                    HB1xp67_ASAP7_75t_R
removed  hold42897                                    HB1xp67_ASAP7_75t_R
removed  hold42898                                    HB1xp67_ASAP7_75t_R
removed  hold42900                                    HB1xp67_ASAP7_75t_R
removed  hold42901                                    HB1xp67_ASAP7_75t_R
removed  hold42904                                    HB1xp67_ASAP7_75t_R
removed  hold42907                                    HB1xp67_ASAP7_75t_R
removed  hold42915                                    HB1xp67_ASAP7_75t_R
removed  hold42917                                    HB1xp67_ASAP7_75t_R
removed  hold42922                                    HB3xp67_ASAP7_75t_R
removed  hold42924                                    HB1xp67_ASAP7_75t_R
