file,view,level,corner,mode,bytes,sha256
mxu_block_chains.txt,chains,mxu,,,1011439,1a35a8354e59100b6175a84a196c13d1a2e70b3f07dcf6e45cc6a4412a70b141
mxu.gds,gds,mxu,,,131321546,1bc5b980a91c14163343dacd3645538f52597a15924f016b338096141144ca10
mxu.lef,lef,mxu,,,2973076,04bd53431303db187f51ed205c2f9d083c1d089ed1ebca8159429545c39c409b
mxu_ff.lib,liberty,mxu,FF,,4492992,c8a0aa409569151f2080d9c2ed4eafa1ee09295d5b3d24f50471a0353810b245
mxu_ss.lib,liberty,mxu,SS,,4492992,49fb9c9e3f44465138db7d6697f612efad54cb68818ca1e8addd90a93471b015
mxu_tt.lib,liberty,mxu,TT,,4492992,61f946103ccf13467c8002a2ca2b667cee1fcc34d8d68a04bb322ab066ecf222
mxu.v,netlist,mxu,,,4002514,1ce390d98c89821346420d03eed067c4ac62447193d50472a33abbe87733d353
mxu_capture.sdc,sdc,mxu,,capture,752236,e68cb0d22750720fa5b7368d84f34eb5e0590acbe629265e17eba147f765f67c
mxu_func.sdc,sdc,mxu,,func,818347,fa58306e19976cd5ae24d52664271815faff7023bd8ae13370023ccec42eac1d
mxu_shift.sdc,sdc,mxu,,shift,752236,e41892fb8a402e0f78e195c089a935fe054ebeb1720654bdb440ed9deef5e608
mxu_ff.spef,spef,mxu,FF,,101492530,c42e6f5154c79acb6bf16043c71877e45548bf722806af8a0745a7fc077e267d
mxu_ss.spef,spef,mxu,SS,,101492530,c42e6f5154c79acb6bf16043c71877e45548bf722806af8a0745a7fc077e267d
mxu_tt.spef,spef,mxu,TT,,101492530,c42e6f5154c79acb6bf16043c71877e45548bf722806af8a0745a7fc077e267d
mxu_tile_chains.txt,chains,mxu_tile,,,34120,291596cd38a813e3a35635e7f49322873297e6255489103effe4ce1c82326b1f
mxu_tile.gds,gds,mxu_tile,,,10449276,58d3c899b3f9a1d49caefa3a5bb2c1c472937c8344358f483ed11d572db4d318
mxu_tile.lef,lef,mxu_tile,,,962555,6dd44857d582c3786062147ad4b81e90b3653f635fb1322c92389035b9532931
mxu_tile_ff.lib,liberty,mxu_tile,FF,,754359,917140c6f5f2149a0d265d4ef5b1e3ddf644e9d797152cf0b9b1f9694081b312
mxu_tile_ss.lib,liberty,mxu_tile,SS,,749992,b0d4f649ab394fad0bca437fde00fd333ba830283024fb3459ab35ba3c8f56a4
mxu_tile_tt.lib,liberty,mxu_tile,TT,,754366,719ddaeedd6d529daa5af6f834f4c00750d1cfd3626a2fce2bbcf6ced607522a
mxu_tile.v,netlist,mxu_tile,,,831565,5d996afff251954d79d8737b3d541a62e20c32477487664a0050940d1326d0e2
mxu_tile_func.sdc,sdc,mxu_tile,,func,127811,419b550a4b32e4653b9f66e1886a20d9f8cb7c21876f3e244d096cd34d699400
mxu_tile_shift.sdc,sdc,mxu_tile,,shift,127820,7ab5a2292f011c0da9d7ea3afdca2087a756380060e61230c6ec54e7938a5821
mxu_tile_ff.spef,spef,mxu_tile,FF,,10600678,933c29ae70222116675286c21b83ad51a8a79769eec54e98274f84fa0bc50a97
mxu_tile_ss.spef,spef,mxu_tile,SS,,10600678,933c29ae70222116675286c21b83ad51a8a79769eec54e98274f84fa0bc50a97
mxu_tile_tt.spef,spef,mxu_tile,TT,,10600678,933c29ae70222116675286c21b83ad51a8a79769eec54e98274f84fa0bc50a97
