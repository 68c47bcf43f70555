file,view,level,corner,mode,bytes,sha256
mxu_block_chains.txt,chains,mxu,,,1006766,be59b51087e9e86022fbb465231bf578c73a136498780fe9056a67481b36c2fb
mxu.gds,gds,mxu,,,128970948,306385e7faf632a1748a8277ce62e156178b7e9c119e6b530ed49fb251f1943a
mxu.lef,lef,mxu,,,2969950,a3b46b44623e637d2638376dccb5de9f7e743da375871afcd3c742e4bd9470f6
mxu_ff.lib,liberty,mxu,FF,,4495991,cb1128cbff7cacf078a86d9f022a03d1d3cef9bd34306efd22f0dcf7ae0aba03
mxu_ss.lib,liberty,mxu,SS,,4576205,61561ce98fa7fa2d15aa2f3ba4cd049a30fa266747cd32ce9ea6288073de0221
mxu_tt.lib,liberty,mxu,TT,,4632290,33b0918c291d4e0610e89dd1d395084a70ac2f95616289d9ea7b184cf67e8691
mxu.v,netlist,mxu,,,3907030,76be1c6a0404e1e0d3bf69c197ed165e14e2f2c93c437de4911cc60965b3b429
mxu_capture.sdc,sdc,mxu,,capture,752221,eb04d6ca7f14b77d1d31f8f44965610ef0c0cd42ab84dcd23befb511a54af39d
mxu_func.sdc,sdc,mxu,,func,805972,7d94c4bf1f0fb6ead78ecfa3d985783fed987141c20003268d0f2312c4205203
mxu_shift.sdc,sdc,mxu,,shift,752221,02a0264ce826eb5a5c91275963d93c888a1fa4e0be22cdd983a241d88635c2e1
mxu_ff.spef,spef,mxu,FF,,97817154,fcbe873b455063861772dc65274e111ba9bdaca4cf2df33f3f14f5b9870b970d
mxu_ss.spef,spef,mxu,SS,,97817154,fcbe873b455063861772dc65274e111ba9bdaca4cf2df33f3f14f5b9870b970d
mxu_tt.spef,spef,mxu,TT,,97817154,fcbe873b455063861772dc65274e111ba9bdaca4cf2df33f3f14f5b9870b970d
mxu_tile_chains.txt,chains,mxu_tile,,,34120,291596cd38a813e3a35635e7f49322873297e6255489103effe4ce1c82326b1f
mxu_tile.gds,gds,mxu_tile,,,10449276,617b962e0ad230eb5bb69e7873cc1daf5a667345666fd7ceb83eafbd97f302ee
mxu_tile.lef,lef,mxu_tile,,,962555,6dd44857d582c3786062147ad4b81e90b3653f635fb1322c92389035b9532931
mxu_tile_ff.lib,liberty,mxu_tile,FF,,753650,cf69b72d82eeb9d3399ca796ce0d891953f25aca4ec166fda5047397b27dc6a9
mxu_tile_ss.lib,liberty,mxu_tile,SS,,748235,ede16967641462541d39cade656626eb5b79e7d1b71c6ee2755930cb088280ed
mxu_tile_tt.lib,liberty,mxu_tile,TT,,753600,355ecd87b5566e17484054ebec400b3731fa2b0d4eae9d0b4fde16781c9ce2d3
mxu_tile.v,netlist,mxu_tile,,,831565,5d996afff251954d79d8737b3d541a62e20c32477487664a0050940d1326d0e2
mxu_tile_func.sdc,sdc,mxu_tile,,func,127811,419b550a4b32e4653b9f66e1886a20d9f8cb7c21876f3e244d096cd34d699400
mxu_tile_shift.sdc,sdc,mxu_tile,,shift,127820,7ab5a2292f011c0da9d7ea3afdca2087a756380060e61230c6ec54e7938a5821
mxu_tile_ff.spef,spef,mxu_tile,FF,,10600681,9f964dc8d5d739acc827ab275e7da49b6ec649c91f2ab4ebbaadbad8cc858bba
mxu_tile_ss.spef,spef,mxu_tile,SS,,10600681,9f964dc8d5d739acc827ab275e7da49b6ec649c91f2ab4ebbaadbad8cc858bba
mxu_tile_tt.spef,spef,mxu_tile,TT,,10600681,9f964dc8d5d739acc827ab275e7da49b6ec649c91f2ab4ebbaadbad8cc858bba
