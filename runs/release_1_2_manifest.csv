# Manifest of release 1.2's hand-off from run grade-11 in the working build of commit 74bba1f, written by scripts/manifest.py (make release-1.2)
file,view,level,corner,mode,bytes,sha256
mxu_block_chains.txt,chains,mxu,,,1011445,ceca5f0939089808ba0f535167fd041dc2df2e57b73317739c8d97b6e7943629
mxu.gds,gds,mxu,,,127648748,b0dc8c2e46c82608bc114a40dde8b627c4185d35c6cc131dadc66afd90c56337
mxu.lef,lef,mxu,,,2951515,4a2cfe36f8050778b73462e1aa720e9402285c5ab4e25128b5a6b6f88a40bd63
mxu_ff.lib,liberty,mxu,FF,,4430548,91053fd2facc03d732ee20de44e47e573afe495c2f0eda3c32fd8b5b35c61203
mxu_ss.lib,liberty,mxu,SS,,4571093,aebf5b06426bbac99ef388758a2d1de10fa70c9725830b0d9f2f0705d3b7e3bf
mxu_tt.lib,liberty,mxu,TT,,4600560,797b33f3ee2c8a4e9848cd1075337bdcecd0a5b59b6241b60ef22d54f4445620
mxu.v,netlist,mxu,,,4183388,8250174beea79773955f71c8213168a4306b5de0255c6d37028e80137fa3a73b
mxu_capture.sdc,sdc,mxu,,capture,748907,b54fe55ec85470132b1f42f458440ac18a71d31acc5a41b3a672d0136660d157
mxu_func.sdc,sdc,mxu,,func,818457,977413f15c1c859b6a51d379e43f4a5d3c42b426bc22a67ae517da6a4b55f220
mxu_shift.sdc,sdc,mxu,,shift,748907,340652703e3ffb4e638b8ebd8876d85fa4dbb8127bb48d9cecb86702bdc4f2aa
mxu_ff.spef,spef,mxu,FF,,92736001,35f6cb38d9b56708be16a15543b4dca336d4c3a43d320e1ce241155bba5e0232
mxu_ss.spef,spef,mxu,SS,,92736001,35f6cb38d9b56708be16a15543b4dca336d4c3a43d320e1ce241155bba5e0232
mxu_tt.spef,spef,mxu,TT,,92736001,35f6cb38d9b56708be16a15543b4dca336d4c3a43d320e1ce241155bba5e0232
mxu_tile_chains.txt,chains,mxu_tile,,,34135,4e1b397966df5185bf644758856982a095e0d88e9616bc14e0baaecb2e1aca09
mxu_tile.gds,gds,mxu_tile,,,10730028,a95ba4986cff7d9c02657860bc13f16fa54ef16a598b28c0c5231381ec8513a3
mxu_tile.lef,lef,mxu_tile,,,914974,fb0e586fc6f4c750cc470514628cb5778694babfd356aed2e84a56c550818095
mxu_tile_ff.lib,liberty,mxu_tile,FF,,759820,0da5ffbeb1dc66ae60ec109efc637b2c8a175e09bd2fa01daf5894d8da695595
mxu_tile_ss.lib,liberty,mxu_tile,SS,,760049,9b34041a1f5a6fde14a68dc929627830c998845d4bfd5e18a57d957c90ef5552
mxu_tile_tt.lib,liberty,mxu_tile,TT,,762351,b6c24825129efe58602418105ac7729b4d220c30fe2fad30776657520e852424
mxu_tile.v,netlist,mxu_tile,,,851168,569df5e59975dd6f7cb45791e156e53c795b47b1cbd51c158d3ecae7cf37d0c8
mxu_tile_func.sdc,sdc,mxu_tile,,func,127830,644eb17a494ce9bd6da3978acc1c651facb3a0ab1468d75e46afb8e8d1e20df0
mxu_tile_shift.sdc,sdc,mxu_tile,,shift,127840,cb440bf60692ab2148bb9d192a19002e815bce0465f23f62e125e70789dba06d
mxu_tile_ff.spef,spef,mxu_tile,FF,,10937934,3947d173fb91586edb793ca9685baed12bd4f4f9bb2bb6fe2107968f1842700d
mxu_tile_ss.spef,spef,mxu_tile,SS,,10937934,3947d173fb91586edb793ca9685baed12bd4f4f9bb2bb6fe2107968f1842700d
mxu_tile_tt.spef,spef,mxu_tile,TT,,10937934,3947d173fb91586edb793ca9685baed12bd4f4f9bb2bb6fe2107968f1842700d
