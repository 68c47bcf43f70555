# Manifest of release 1.2's hand-off from run grade-12 in the working build of commit 287d325, written by scripts/manifest.py (make release-1.2)
file,view,level,corner,mode,bytes,sha256
mxu_block_chains.txt,chains,mxu,,,1011445,ceca5f0939089808ba0f535167fd041dc2df2e57b73317739c8d97b6e7943629
mxu.gds,gds,mxu,,,127651718,a1efae55d40c2043bb38b03f37be0c33db104dc101b79f0d0c43b0224aecf107
mxu.lef,lef,mxu,,,2951515,4a2cfe36f8050778b73462e1aa720e9402285c5ab4e25128b5a6b6f88a40bd63
mxu_ff.lib,liberty,mxu,FF,,4435795,b1f05fd0cf8428f3ca06aeb6469ba398217dd1b77c3c6618e54fddf064664b81
mxu_ss.lib,liberty,mxu,SS,,4576327,73bbdced64cd7d036f8394d062eefcf0380265fd53e467472f617db364a46be8
mxu_tt.lib,liberty,mxu,TT,,4605956,592acb4f0773e90e67dcc6f25b3f2912daf89dcb7c387bd2cfaa85aed0c314e6
mxu.v,netlist,mxu,,,4184038,67e205426b347059e337d86a21a5a65ab3eca51297c44c74ef6f64d892efc548
mxu_capture.sdc,sdc,mxu,,capture,749178,4101fdc007076522c9d0e153369c8012ae9fce23623f4ce481fa4218234bb5e8
mxu_func.sdc,sdc,mxu,,func,818457,977413f15c1c859b6a51d379e43f4a5d3c42b426bc22a67ae517da6a4b55f220
mxu_shift.sdc,sdc,mxu,,shift,748907,340652703e3ffb4e638b8ebd8876d85fa4dbb8127bb48d9cecb86702bdc4f2aa
mxu_ff.spef,spef,mxu,FF,,92742359,997010b13d696add147d53d6b61455364c04187fbdad8bebdc156edf28977f23
mxu_ss.spef,spef,mxu,SS,,92742359,997010b13d696add147d53d6b61455364c04187fbdad8bebdc156edf28977f23
mxu_tt.spef,spef,mxu,TT,,92742359,997010b13d696add147d53d6b61455364c04187fbdad8bebdc156edf28977f23
mxu_tile_chains.txt,chains,mxu_tile,,,34135,4e1b397966df5185bf644758856982a095e0d88e9616bc14e0baaecb2e1aca09
mxu_tile.gds,gds,mxu_tile,,,10730028,eb878cbaa8f6d5d10d5f76ad0338e23d8ab53387e8e9768209c13c4e701b7553
mxu_tile.lef,lef,mxu_tile,,,914974,fb0e586fc6f4c750cc470514628cb5778694babfd356aed2e84a56c550818095
mxu_tile_ff.lib,liberty,mxu_tile,FF,,762270,a74d211df1bbeed65f9e5a8070e420c725223042facf31cc763a590f3facf7bd
mxu_tile_ss.lib,liberty,mxu_tile,SS,,762536,d009fdcc6fe7433cb053d95d188d093fa9ce083368378950df2bfef0108e6881
mxu_tile_tt.lib,liberty,mxu_tile,TT,,764807,3596cb5d0995d2595f71c0a578891d3983e3c9995d505655a344d130e0b64038
mxu_tile.v,netlist,mxu_tile,,,851168,569df5e59975dd6f7cb45791e156e53c795b47b1cbd51c158d3ecae7cf37d0c8
mxu_tile_func.sdc,sdc,mxu_tile,,func,127830,644eb17a494ce9bd6da3978acc1c651facb3a0ab1468d75e46afb8e8d1e20df0
mxu_tile_shift.sdc,sdc,mxu_tile,,shift,127840,cb440bf60692ab2148bb9d192a19002e815bce0465f23f62e125e70789dba06d
mxu_tile_ff.spef,spef,mxu_tile,FF,,10937934,561772c3e7f3309e4982d4572df6f3fb524161b7ceb0849a8ea3ac627588dc17
mxu_tile_ss.spef,spef,mxu_tile,SS,,10937934,561772c3e7f3309e4982d4572df6f3fb524161b7ceb0849a8ea3ac627588dc17
mxu_tile_tt.spef,spef,mxu_tile,TT,,10937934,561772c3e7f3309e4982d4572df6f3fb524161b7ceb0849a8ea3ac627588dc17
