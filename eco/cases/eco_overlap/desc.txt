0100 2 1 20010db8b66b6a7941df87660f8e5d3a 20010db8814319057e4583d2b942296b b2f35ede 11 0005 1 0028 00100800
0000 2 1 20010db8b66b6a7941df87660f8e5d3a 20010db8814319057e4583d2b942296b b2f35ede 11 0003 1 0028 00100802
0000 2 1 20010db8b66b6a7941df87660f8e5d3a 20010db8814319057e4583d2b942296b b2f35ede 11 0000 1 0028 00100804
0000 2 1 20010db8b66b6a7941df87660f8e5d3a 20010db8814319057e4583d2b942296b b2f35ede 11 000a 0 0010 00100806
0000 2 1 20010db8a15476fc670658b6d8a41a90 20010db80980ebdba463fbe2bffdd644 b32c71e5 06 0005 1 0028 00100808
0000 2 1 20010db8a15476fc670658b6d8a41a90 20010db80980ebdba463fbe2bffdd644 b32c71e5 06 0005 1 0028 0010080a
0000 2 1 20010db8a15476fc670658b6d8a41a90 20010db80980ebdba463fbe2bffdd644 b32c71e5 06 0006 1 0018 0010080c
0000 2 1 20010db8a15476fc670658b6d8a41a90 20010db80980ebdba463fbe2bffdd644 b32c71e5 06 0000 1 0028 0010080e
0000 2 1 20010db8a15476fc670658b6d8a41a90 20010db80980ebdba463fbe2bffdd644 b32c71e5 06 000a 0 0010 00100810
0000 2 1 20010db827ac47e05cfcefe23bd9e9ed 20010db87468b60269c0aa3166b7298b a55e38c7 84 0005 1 0028 00100812
0000 2 1 20010db827ac47e05cfcefe23bd9e9ed 20010db87468b60269c0aa3166b7298b a55e38c7 84 0014 1 0050 00100814
0000 2 1 20010db827ac47e05cfcefe23bd9e9ed 20010db87468b60269c0aa3166b7298b a55e38c7 84 0000 1 0028 00100816
0000 2 1 20010db827ac47e05cfcefe23bd9e9ed 20010db87468b60269c0aa3166b7298b a55e38c7 84 000a 1 0050 00100818
0000 2 1 20010db827ac47e05cfcefe23bd9e9ed 20010db87468b60269c0aa3166b7298b a55e38c7 84 001e 0 0010 0010081a
0000 2 1 20010db8a504dbb46a4389e4d13f38af 20010db890c7dcc2452a795a50ee61fe 23df15c0 84 0005 1 0028 0010081c
0000 2 1 20010db8a504dbb46a4389e4d13f38af 20010db890c7dcc2452a795a50ee61fe 23df15c0 84 0014 1 0050 0010081e
0000 2 1 20010db8a504dbb46a4389e4d13f38af 20010db890c7dcc2452a795a50ee61fe 23df15c0 84 0002 1 0058 00100820
0000 2 1 20010db8a504dbb46a4389e4d13f38af 20010db890c7dcc2452a795a50ee61fe 23df15c0 84 0000 1 00f0 00100822
0000 2 1 20010db8a504dbb46a4389e4d13f38af 20010db890c7dcc2452a795a50ee61fe 23df15c0 84 001e 0 0010 00100824
0000 2 1 20010db85cd65b80a78c80aaeedb9497 20010db8bf1550af46d05612dee94559 6bf6c67a 06 0028 0 0050 00100826
0000 2 1 20010db85cd65b80a78c80aaeedb9497 20010db8bf1550af46d05612dee94559 6bf6c67a 06 0032 1 0018 00100828
0000 2 1 20010db85cd65b80a78c80aaeedb9497 20010db8bf1550af46d05612dee94559 6bf6c67a 06 002d 1 0040 0010082a
0000 2 1 20010db85cd65b80a78c80aaeedb9497 20010db8bf1550af46d05612dee94559 6bf6c67a 06 0000 1 0140 0010082c
0000 2 1 20010db8743710fe92380d91306381c6 20010db8edd5fd1e822513a3eea3f307 8a8a7600 32 0028 0 0050 0010082e
0000 2 1 20010db8743710fe92380d91306381c6 20010db8edd5fd1e822513a3eea3f307 8a8a7600 32 000a 0 0050 00100830
0000 2 1 20010db8743710fe92380d91306381c6 20010db8edd5fd1e822513a3eea3f307 8a8a7600 32 001e 0 0080 00100832
0000 2 1 20010db8743710fe92380d91306381c6 20010db8edd5fd1e822513a3eea3f307 8a8a7600 32 0000 1 0140 00100834
0000 2 1 20010db86c2700dd7261a770b2233e11 20010db80d657e1b2220d7347c68bc96 6e2481f2 84 0028 0 0050 00100836
0000 2 1 20010db86c2700dd7261a770b2233e11 20010db80d657e1b2220d7347c68bc96 6e2481f2 84 0028 0 0050 00100838
0000 2 1 20010db86c2700dd7261a770b2233e11 20010db80d657e1b2220d7347c68bc96 6e2481f2 84 0000 1 0140 0010083a
0000 2 1 20010db8f692c57656253926e53d88fa 20010db8f17a30b6c323cb474b747ef0 d5638d9c 84 0000 1 0190 0010083c
0000 2 1 20010db8f692c57656253926e53d88fa 20010db8f17a30b6c323cb474b747ef0 d5638d9c 84 0032 1 0190 0010083e
0000 2 1 20010db8f692c57656253926e53d88fa 20010db8f17a30b6c323cb474b747ef0 d5638d9c 84 005a 0 0050 00100840
0000 2 1 20010db8fa92ea5adcae100df2e044a4 20010db89dddd7f0caf6f0ea4d62cd02 57c3645e 11 003c 1 0050 00100842
0000 2 1 20010db8fa92ea5adcae100df2e044a4 20010db89dddd7f0caf6f0ea4d62cd02 57c3645e 11 003e 0 0028 00100844
0000 2 1 20010db8fa92ea5adcae100df2e044a4 20010db89dddd7f0caf6f0ea4d62cd02 57c3645e 11 003c 0 0050 00100846
0000 2 1 20010db8fa92ea5adcae100df2e044a4 20010db89dddd7f0caf6f0ea4d62cd02 57c3645e 11 0000 1 01e0 00100848
0000 2 1 20010db8c543bd04e5d1f22873083117 20010db850d304ac2e54856696ec8a37 200e5fdb 32 003c 1 0050 0010084a
0000 2 1 20010db8c543bd04e5d1f22873083117 20010db850d304ac2e54856696ec8a37 200e5fdb 32 0028 0 0050 0010084c
0000 2 1 20010db8c543bd04e5d1f22873083117 20010db850d304ac2e54856696ec8a37 200e5fdb 32 0046 0 0010 0010084e
0000 2 1 20010db8c543bd04e5d1f22873083117 20010db850d304ac2e54856696ec8a37 200e5fdb 32 0000 1 01e0 00100850
0000 2 1 20010db82190e507d35ca2e20a2186d4 20010db80500978d6e1cad5a51832189 a4e268ce 32 0001 1 0008 00100852
0000 2 1 20010db82190e507d35ca2e20a2186d4 20010db80500978d6e1cad5a51832189 a4e268ce 32 0003 1 0008 00100854
0000 2 1 20010db82190e507d35ca2e20a2186d4 20010db80500978d6e1cad5a51832189 a4e268ce 32 0005 1 0008 00100856
0000 2 1 20010db82190e507d35ca2e20a2186d4 20010db80500978d6e1cad5a51832189 a4e268ce 32 0007 1 0008 00100858
0000 2 1 20010db82190e507d35ca2e20a2186d4 20010db80500978d6e1cad5a51832189 a4e268ce 32 0009 1 0008 0010085a
0000 2 1 20010db82190e507d35ca2e20a2186d4 20010db80500978d6e1cad5a51832189 a4e268ce 32 000b 1 0008 0010085c
0000 2 1 20010db82190e507d35ca2e20a2186d4 20010db80500978d6e1cad5a51832189 a4e268ce 32 0000 1 0008 0010085e
0000 2 1 20010db82190e507d35ca2e20a2186d4 20010db80500978d6e1cad5a51832189 a4e268ce 32 0002 1 0008 00100860
0300 3 1 20010db8c3a952f757ecb9c9d79c6531 20010db8038c39564e5ebc01be63b156 ce4269db 84 0005 1 0028 00101060
0000 3 1 20010db8c3a952f757ecb9c9d79c6531 20010db8038c39564e5ebc01be63b156 ce4269db 84 0003 1 0028 00101062
0000 3 1 20010db8c3a952f757ecb9c9d79c6531 20010db8038c39564e5ebc01be63b156 ce4269db 84 0000 1 0028 00101064
0000 3 1 20010db8c3a952f757ecb9c9d79c6531 20010db8038c39564e5ebc01be63b156 ce4269db 84 000a 0 0010 00101066
0000 3 1 20010db8ca79f4a6f07b8c51a2c06145 20010db82eeea39f7d63bb6efc64e93c 8dd9760d 84 0005 1 0028 00101068
0000 3 1 20010db8ca79f4a6f07b8c51a2c06145 20010db82eeea39f7d63bb6efc64e93c 8dd9760d 84 0005 1 0028 0010106a
0000 3 1 20010db8ca79f4a6f07b8c51a2c06145 20010db82eeea39f7d63bb6efc64e93c 8dd9760d 84 0006 1 0018 0010106c
0000 3 1 20010db8ca79f4a6f07b8c51a2c06145 20010db82eeea39f7d63bb6efc64e93c 8dd9760d 84 0000 1 0028 0010106e
0000 3 1 20010db8ca79f4a6f07b8c51a2c06145 20010db82eeea39f7d63bb6efc64e93c 8dd9760d 84 000a 0 0010 00101070
0000 3 1 20010db8d18719a21568f6b9748b342f 20010db8cbe83ce082ab4090f6471df2 97bef76a 2f 0005 1 0028 00101072
0000 3 1 20010db8d18719a21568f6b9748b342f 20010db8cbe83ce082ab4090f6471df2 97bef76a 2f 0014 1 0050 00101074
0000 3 1 20010db8d18719a21568f6b9748b342f 20010db8cbe83ce082ab4090f6471df2 97bef76a 2f 0000 1 0028 00101076
0000 3 1 20010db8d18719a21568f6b9748b342f 20010db8cbe83ce082ab4090f6471df2 97bef76a 2f 000a 1 0050 00101078
0000 3 1 20010db8d18719a21568f6b9748b342f 20010db8cbe83ce082ab4090f6471df2 97bef76a 2f 001e 0 0010 0010107a
0000 3 1 20010db8c499fcf5b6aefc213885512e 20010db881f7164fd93696ac8bf556a0 e37c6e20 11 0005 1 0028 0010107c
0000 3 1 20010db8c499fcf5b6aefc213885512e 20010db881f7164fd93696ac8bf556a0 e37c6e20 11 0014 1 0050 0010107e
0000 3 1 20010db8c499fcf5b6aefc213885512e 20010db881f7164fd93696ac8bf556a0 e37c6e20 11 0002 1 0058 00101080
0000 3 1 20010db8c499fcf5b6aefc213885512e 20010db881f7164fd93696ac8bf556a0 e37c6e20 11 0000 1 00f0 00101082
0000 3 1 20010db8c499fcf5b6aefc213885512e 20010db881f7164fd93696ac8bf556a0 e37c6e20 11 001e 0 0010 00101084
0000 3 1 20010db8f4501c5b80e6825fcad9d264 20010db80ab3059b3b0bf14323acaac8 b735429e 11 0028 0 0050 00101086
0000 3 1 20010db8f4501c5b80e6825fcad9d264 20010db80ab3059b3b0bf14323acaac8 b735429e 11 0032 1 0018 00101088
0000 3 1 20010db8f4501c5b80e6825fcad9d264 20010db80ab3059b3b0bf14323acaac8 b735429e 11 002d 1 0040 0010108a
0000 3 1 20010db8f4501c5b80e6825fcad9d264 20010db80ab3059b3b0bf14323acaac8 b735429e 11 0000 1 0140 0010108c
0000 3 1 20010db8b7b309275f4209ae683a26c6 20010db83d17cc74835be9168612920c 8b54bce3 2f 0028 0 0050 0010108e
0000 3 1 20010db8b7b309275f4209ae683a26c6 20010db83d17cc74835be9168612920c 8b54bce3 2f 000a 0 0050 00101090
0000 3 1 20010db8b7b309275f4209ae683a26c6 20010db83d17cc74835be9168612920c 8b54bce3 2f 001e 0 0080 00101092
0000 3 1 20010db8b7b309275f4209ae683a26c6 20010db83d17cc74835be9168612920c 8b54bce3 2f 0000 1 0140 00101094
0000 3 1 20010db8937362905e404fbfd9231976 20010db8fa0d56f5d601038e63785961 47728370 11 0028 0 0050 00101096
0000 3 1 20010db8937362905e404fbfd9231976 20010db8fa0d56f5d601038e63785961 47728370 11 0028 0 0050 00101098
0000 3 1 20010db8937362905e404fbfd9231976 20010db8fa0d56f5d601038e63785961 47728370 11 0000 1 0140 0010109a
0000 3 1 20010db88c15cc06b3e0d7d67747911d 20010db83f014e276c9544a0082ddac3 87b760c7 32 0000 1 0190 0010109c
0000 3 1 20010db88c15cc06b3e0d7d67747911d 20010db83f014e276c9544a0082ddac3 87b760c7 32 0032 1 0190 0010109e
0000 3 1 20010db88c15cc06b3e0d7d67747911d 20010db83f014e276c9544a0082ddac3 87b760c7 32 005a 0 0050 001010a0
0000 3 1 20010db88671d1d124ae52a8bda70096 20010db861e51593fc42af4204900173 e4dfb08a 84 003c 1 0050 001010a2
0000 3 1 20010db88671d1d124ae52a8bda70096 20010db861e51593fc42af4204900173 e4dfb08a 84 003e 0 0028 001010a4
0000 3 1 20010db88671d1d124ae52a8bda70096 20010db861e51593fc42af4204900173 e4dfb08a 84 003c 0 0050 001010a6
0000 3 1 20010db88671d1d124ae52a8bda70096 20010db861e51593fc42af4204900173 e4dfb08a 84 0000 1 01e0 001010a8
0000 3 1 20010db8bd4b0745adb0ab6f9627c2b9 20010db8f08f5962dec86da487d2cd3b 645a32b1 84 003c 1 0050 001010aa
0000 3 1 20010db8bd4b0745adb0ab6f9627c2b9 20010db8f08f5962dec86da487d2cd3b 645a32b1 84 0028 0 0050 001010ac
0000 3 1 20010db8bd4b0745adb0ab6f9627c2b9 20010db8f08f5962dec86da487d2cd3b 645a32b1 84 0046 0 0010 001010ae
0000 3 1 20010db8bd4b0745adb0ab6f9627c2b9 20010db8f08f5962dec86da487d2cd3b 645a32b1 84 0000 1 01e0 001010b0
0000 3 1 20010db8c75531eb8c0e7eb8b20497d6 20010db83f329eb4926d21a13cdd792f 7fc259bc 06 0001 1 0008 001010b2
0000 3 1 20010db8c75531eb8c0e7eb8b20497d6 20010db83f329eb4926d21a13cdd792f 7fc259bc 06 0003 1 0008 001010b4
0000 3 1 20010db8c75531eb8c0e7eb8b20497d6 20010db83f329eb4926d21a13cdd792f 7fc259bc 06 0005 1 0008 001010b6
0000 3 1 20010db8c75531eb8c0e7eb8b20497d6 20010db83f329eb4926d21a13cdd792f 7fc259bc 06 0007 1 0008 001010b8
0000 3 1 20010db8c75531eb8c0e7eb8b20497d6 20010db83f329eb4926d21a13cdd792f 7fc259bc 06 0009 1 0008 001010ba
0000 3 1 20010db8c75531eb8c0e7eb8b20497d6 20010db83f329eb4926d21a13cdd792f 7fc259bc 06 000b 1 0008 001010bc
0000 3 1 20010db8c75531eb8c0e7eb8b20497d6 20010db83f329eb4926d21a13cdd792f 7fc259bc 06 0000 1 0008 001010be
0000 3 1 20010db8c75531eb8c0e7eb8b20497d6 20010db83f329eb4926d21a13cdd792f 7fc259bc 06 0002 1 0008 001010c0
0300 0 1 20010db8775586aaf45ce33f50003dd8 20010db8dc352f0650dcd6286e4333a2 ab742a5c 2f 0005 1 0028 001018c0
0000 0 1 20010db8775586aaf45ce33f50003dd8 20010db8dc352f0650dcd6286e4333a2 ab742a5c 2f 0003 1 0028 001018c2
0000 0 1 20010db8775586aaf45ce33f50003dd8 20010db8dc352f0650dcd6286e4333a2 ab742a5c 2f 0000 1 0028 001018c4
0000 0 1 20010db8775586aaf45ce33f50003dd8 20010db8dc352f0650dcd6286e4333a2 ab742a5c 2f 000a 0 0010 001018c6
0000 0 1 20010db8c51fa29e0371b896ea46ceec 20010db8f43676912c2dd4d507b7a4fd 810858dc 32 0005 1 0028 001018c8
0000 0 1 20010db8c51fa29e0371b896ea46ceec 20010db8f43676912c2dd4d507b7a4fd 810858dc 32 0005 1 0028 001018ca
0000 0 1 20010db8c51fa29e0371b896ea46ceec 20010db8f43676912c2dd4d507b7a4fd 810858dc 32 0006 1 0018 001018cc
0000 0 1 20010db8c51fa29e0371b896ea46ceec 20010db8f43676912c2dd4d507b7a4fd 810858dc 32 0000 1 0028 001018ce
0000 0 1 20010db8c51fa29e0371b896ea46ceec 20010db8f43676912c2dd4d507b7a4fd 810858dc 32 000a 0 0010 001018d0
0000 0 1 20010db8dcb750564e95abec2476d050 20010db8c646075aecb6006843142d5b 5f61b95e 2f 0005 1 0028 001018d2
0000 0 1 20010db8dcb750564e95abec2476d050 20010db8c646075aecb6006843142d5b 5f61b95e 2f 0014 1 0050 001018d4
0000 0 1 20010db8dcb750564e95abec2476d050 20010db8c646075aecb6006843142d5b 5f61b95e 2f 0000 1 0028 001018d6
0000 0 1 20010db8dcb750564e95abec2476d050 20010db8c646075aecb6006843142d5b 5f61b95e 2f 000a 1 0050 001018d8
0000 0 1 20010db8dcb750564e95abec2476d050 20010db8c646075aecb6006843142d5b 5f61b95e 2f 001e 0 0010 001018da
0000 0 1 20010db86f424f9b9641a05d6250a637 20010db8f8afc749fea5231187748588 371abe17 32 0005 1 0028 001018dc
0000 0 1 20010db86f424f9b9641a05d6250a637 20010db8f8afc749fea5231187748588 371abe17 32 0014 1 0050 001018de
0000 0 1 20010db86f424f9b9641a05d6250a637 20010db8f8afc749fea5231187748588 371abe17 32 0002 1 0058 001018e0
0000 0 1 20010db86f424f9b9641a05d6250a637 20010db8f8afc749fea5231187748588 371abe17 32 0000 1 00f0 001018e2
0000 0 1 20010db86f424f9b9641a05d6250a637 20010db8f8afc749fea5231187748588 371abe17 32 001e 0 0010 001018e4
0000 0 1 20010db80e1dc15aaea3043eb75b4853 20010db8ecfde43a2d1e1e7b5c864be8 1eb6c1d0 32 0028 0 0050 001018e6
0000 0 1 20010db80e1dc15aaea3043eb75b4853 20010db8ecfde43a2d1e1e7b5c864be8 1eb6c1d0 32 0032 1 0018 001018e8
0000 0 1 20010db80e1dc15aaea3043eb75b4853 20010db8ecfde43a2d1e1e7b5c864be8 1eb6c1d0 32 002d 1 0040 001018ea
0000 0 1 20010db80e1dc15aaea3043eb75b4853 20010db8ecfde43a2d1e1e7b5c864be8 1eb6c1d0 32 0000 1 0140 001018ec
0000 0 1 20010db81e656c8df692a5e3343fff1b 20010db8682cc5dd5d3aa9d7b65f8473 2fdc44e6 2f 0028 0 0050 001018ee
0000 0 1 20010db81e656c8df692a5e3343fff1b 20010db8682cc5dd5d3aa9d7b65f8473 2fdc44e6 2f 000a 0 0050 001018f0
0000 0 1 20010db81e656c8df692a5e3343fff1b 20010db8682cc5dd5d3aa9d7b65f8473 2fdc44e6 2f 001e 0 0080 001018f2
0000 0 1 20010db81e656c8df692a5e3343fff1b 20010db8682cc5dd5d3aa9d7b65f8473 2fdc44e6 2f 0000 1 0140 001018f4
0000 0 1 20010db831fae2d1a2e54129b9a5fabf 20010db8d5bfd68bec1393ae970ba761 e43ca4d3 11 0028 0 0050 001018f6
0000 0 1 20010db831fae2d1a2e54129b9a5fabf 20010db8d5bfd68bec1393ae970ba761 e43ca4d3 11 0028 0 0050 001018f8
0000 0 1 20010db831fae2d1a2e54129b9a5fabf 20010db8d5bfd68bec1393ae970ba761 e43ca4d3 11 0000 1 0140 001018fa
0000 0 1 20010db8b1d0c5e49347fa96f6d36e2d 20010db8ba502ff47a7f1dc0282f06a6 c425138c 11 0000 1 0190 001018fc
0000 0 1 20010db8b1d0c5e49347fa96f6d36e2d 20010db8ba502ff47a7f1dc0282f06a6 c425138c 11 0032 1 0190 001018fe
0000 0 1 20010db8b1d0c5e49347fa96f6d36e2d 20010db8ba502ff47a7f1dc0282f06a6 c425138c 11 005a 0 0050 00101900
0000 0 1 20010db80c05494a76bde7b31bda0fc9 20010db8763b2e8ba7d5950a069f73a7 11cd09a6 11 003c 1 0050 00101902
0000 0 1 20010db80c05494a76bde7b31bda0fc9 20010db8763b2e8ba7d5950a069f73a7 11cd09a6 11 003e 0 0028 00101904
0000 0 1 20010db80c05494a76bde7b31bda0fc9 20010db8763b2e8ba7d5950a069f73a7 11cd09a6 11 003c 0 0050 00101906
0000 0 1 20010db80c05494a76bde7b31bda0fc9 20010db8763b2e8ba7d5950a069f73a7 11cd09a6 11 0000 1 01e0 00101908
0000 0 1 20010db8d4471cb10bc360cd135c3e3d 20010db86ebf21e76d5b1c115642c1de 5485cf46 06 003c 1 0050 0010190a
0000 0 1 20010db8d4471cb10bc360cd135c3e3d 20010db86ebf21e76d5b1c115642c1de 5485cf46 06 0028 0 0050 0010190c
0000 0 1 20010db8d4471cb10bc360cd135c3e3d 20010db86ebf21e76d5b1c115642c1de 5485cf46 06 0046 0 0010 0010190e
0000 0 1 20010db8d4471cb10bc360cd135c3e3d 20010db86ebf21e76d5b1c115642c1de 5485cf46 06 0000 1 01e0 00101910
0000 0 1 20010db8daab48c1c29c8990303e3610 20010db84575bc68761278e81cb6e027 ce9f46d8 06 0001 1 0008 00101912
0000 0 1 20010db8daab48c1c29c8990303e3610 20010db84575bc68761278e81cb6e027 ce9f46d8 06 0003 1 0008 00101914
0000 0 1 20010db8daab48c1c29c8990303e3610 20010db84575bc68761278e81cb6e027 ce9f46d8 06 0005 1 0008 00101916
0000 0 1 20010db8daab48c1c29c8990303e3610 20010db84575bc68761278e81cb6e027 ce9f46d8 06 0007 1 0008 00101918
0000 0 1 20010db8daab48c1c29c8990303e3610 20010db84575bc68761278e81cb6e027 ce9f46d8 06 0009 1 0008 0010191a
0000 0 1 20010db8daab48c1c29c8990303e3610 20010db84575bc68761278e81cb6e027 ce9f46d8 06 000b 1 0008 0010191c
0000 0 1 20010db8daab48c1c29c8990303e3610 20010db84575bc68761278e81cb6e027 ce9f46d8 06 0000 1 0008 0010191e
0000 0 1 20010db8daab48c1c29c8990303e3610 20010db84575bc68761278e81cb6e027 ce9f46d8 06 0002 1 0008 00101920
0380 1 1 20010db8588917acb752f3f2a880acd2 20010db89dd0f1c3772f6ec17dc3dec1 6f894efe 2f 0005 1 0028 00102120
0000 1 1 20010db8588917acb752f3f2a880acd2 20010db89dd0f1c3772f6ec17dc3dec1 6f894efe 2f 0003 1 0028 00102122
0000 1 1 20010db8588917acb752f3f2a880acd2 20010db89dd0f1c3772f6ec17dc3dec1 6f894efe 2f 0000 1 0028 00102124
0000 1 1 20010db8588917acb752f3f2a880acd2 20010db89dd0f1c3772f6ec17dc3dec1 6f894efe 2f 000a 0 0010 00102126
0000 1 1 20010db876e9eccf1610199a1090cfed 20010db812de63bc60d104f92e81b77c bc07db53 06 0005 1 0028 00102128
0000 1 1 20010db876e9eccf1610199a1090cfed 20010db812de63bc60d104f92e81b77c bc07db53 06 0005 1 0028 0010212a
0000 1 1 20010db876e9eccf1610199a1090cfed 20010db812de63bc60d104f92e81b77c bc07db53 06 0006 1 0018 0010212c
0000 1 1 20010db876e9eccf1610199a1090cfed 20010db812de63bc60d104f92e81b77c bc07db53 06 0000 1 0028 0010212e
0000 1 1 20010db876e9eccf1610199a1090cfed 20010db812de63bc60d104f92e81b77c bc07db53 06 000a 0 0010 00102130
0000 1 1 20010db8d8be635c226ad6940f90d9be 20010db8f8ac603c29942e155abdba6c ba3f1bcf 11 0005 1 0028 00102132
0000 1 1 20010db8d8be635c226ad6940f90d9be 20010db8f8ac603c29942e155abdba6c ba3f1bcf 11 0014 1 0050 00102134
0000 1 1 20010db8d8be635c226ad6940f90d9be 20010db8f8ac603c29942e155abdba6c ba3f1bcf 11 0000 1 0028 00102136
0000 1 1 20010db8d8be635c226ad6940f90d9be 20010db8f8ac603c29942e155abdba6c ba3f1bcf 11 000a 1 0050 00102138
0000 1 1 20010db8d8be635c226ad6940f90d9be 20010db8f8ac603c29942e155abdba6c ba3f1bcf 11 001e 0 0010 0010213a
0000 1 1 20010db840db86ccc6f2cdad09f23f0d 20010db87f59be60b68c64d543277c42 2de9a8e5 11 0005 1 0028 0010213c
0000 1 1 20010db840db86ccc6f2cdad09f23f0d 20010db87f59be60b68c64d543277c42 2de9a8e5 11 0014 1 0050 0010213e
0000 1 1 20010db840db86ccc6f2cdad09f23f0d 20010db87f59be60b68c64d543277c42 2de9a8e5 11 0002 1 0058 00102140
0000 1 1 20010db840db86ccc6f2cdad09f23f0d 20010db87f59be60b68c64d543277c42 2de9a8e5 11 0000 1 00f0 00102142
0000 1 1 20010db840db86ccc6f2cdad09f23f0d 20010db87f59be60b68c64d543277c42 2de9a8e5 11 001e 0 0010 00102144
0000 1 1 20010db838e3cbb14367b1a943c798ec 20010db87d5d4717329fc3a9b7005cfe c6d74564 32 0028 0 0050 00102146
0000 1 1 20010db838e3cbb14367b1a943c798ec 20010db87d5d4717329fc3a9b7005cfe c6d74564 32 0032 1 0018 00102148
0000 1 1 20010db838e3cbb14367b1a943c798ec 20010db87d5d4717329fc3a9b7005cfe c6d74564 32 002d 1 0040 0010214a
0000 1 1 20010db838e3cbb14367b1a943c798ec 20010db87d5d4717329fc3a9b7005cfe c6d74564 32 0000 1 0140 0010214c
0000 1 1 20010db8746472c3d1f9a48cbe53b0ae 20010db8fa415ed5b1505aea638cf56e 0b4f9316 84 0028 0 0050 0010214e
0000 1 1 20010db8746472c3d1f9a48cbe53b0ae 20010db8fa415ed5b1505aea638cf56e 0b4f9316 84 000a 0 0050 00102150
0000 1 1 20010db8746472c3d1f9a48cbe53b0ae 20010db8fa415ed5b1505aea638cf56e 0b4f9316 84 001e 0 0080 00102152
0000 1 1 20010db8746472c3d1f9a48cbe53b0ae 20010db8fa415ed5b1505aea638cf56e 0b4f9316 84 0000 1 0140 00102154
0000 1 1 20010db8e0a842516d1a82fe7eb89752 20010db8f345eec9b159904eb2d67ec9 43ddd4be 2f 0028 0 0050 00102156
0000 1 1 20010db8e0a842516d1a82fe7eb89752 20010db8f345eec9b159904eb2d67ec9 43ddd4be 2f 0028 0 0050 00102158
0000 1 1 20010db8e0a842516d1a82fe7eb89752 20010db8f345eec9b159904eb2d67ec9 43ddd4be 2f 0000 1 0140 0010215a
0000 1 1 20010db8b963028c13cbd79e7c0123c6 20010db88c23ddf908ecefbc9cc8af82 75678c6a 32 0000 1 0190 0010215c
0000 1 1 20010db8b963028c13cbd79e7c0123c6 20010db88c23ddf908ecefbc9cc8af82 75678c6a 32 0032 1 0190 0010215e
0000 1 1 20010db8b963028c13cbd79e7c0123c6 20010db88c23ddf908ecefbc9cc8af82 75678c6a 32 005a 0 0050 00102160
0000 1 1 20010db832fc2b9a70683ddd934e5200 20010db86dff56967cb58825541bdd0b 276eda91 11 003c 1 0050 00102162
0000 1 1 20010db832fc2b9a70683ddd934e5200 20010db86dff56967cb58825541bdd0b 276eda91 11 003e 0 0028 00102164
0000 1 1 20010db832fc2b9a70683ddd934e5200 20010db86dff56967cb58825541bdd0b 276eda91 11 003c 0 0050 00102166
0000 1 1 20010db832fc2b9a70683ddd934e5200 20010db86dff56967cb58825541bdd0b 276eda91 11 0000 1 01e0 00102168
0000 1 1 20010db87259a49cf23e4d8769609b37 20010db83fdceeedaeb4cfa75331bcfb ebe942b8 2f 003c 1 0050 0010216a
0000 1 1 20010db87259a49cf23e4d8769609b37 20010db83fdceeedaeb4cfa75331bcfb ebe942b8 2f 0028 0 0050 0010216c
0000 1 1 20010db87259a49cf23e4d8769609b37 20010db83fdceeedaeb4cfa75331bcfb ebe942b8 2f 0046 0 0010 0010216e
0000 1 1 20010db87259a49cf23e4d8769609b37 20010db83fdceeedaeb4cfa75331bcfb ebe942b8 2f 0000 1 01e0 00102170
0000 1 1 20010db8a372277d2aa031945af1462a 20010db8d1db7fbedb9f7c06eb253130 dfc2e3dc 06 0001 1 0008 00102172
0000 1 1 20010db8a372277d2aa031945af1462a 20010db8d1db7fbedb9f7c06eb253130 dfc2e3dc 06 0003 1 0008 00102174
0000 1 1 20010db8a372277d2aa031945af1462a 20010db8d1db7fbedb9f7c06eb253130 dfc2e3dc 06 0005 1 0008 00102176
0000 1 1 20010db8a372277d2aa031945af1462a 20010db8d1db7fbedb9f7c06eb253130 dfc2e3dc 06 0007 1 0008 00102178
0000 1 1 20010db8a372277d2aa031945af1462a 20010db8d1db7fbedb9f7c06eb253130 dfc2e3dc 06 0009 1 0008 0010217a
0000 1 1 20010db8a372277d2aa031945af1462a 20010db8d1db7fbedb9f7c06eb253130 dfc2e3dc 06 000b 1 0008 0010217c
0000 1 1 20010db8a372277d2aa031945af1462a 20010db8d1db7fbedb9f7c06eb253130 dfc2e3dc 06 0000 1 0008 0010217e
0000 1 1 20010db8a372277d2aa031945af1462a 20010db8d1db7fbedb9f7c06eb253130 dfc2e3dc 06 0002 1 0008 00102180
0380 2 0 0000000000000000000000000a0eaa04 000000000000000000000000ac10648c 0000a8e2 32 0005 1 0028 00102980
0000 2 0 0000000000000000000000000a0eaa04 000000000000000000000000ac10648c 0000a8e2 32 0003 1 0028 00102982
0000 2 0 0000000000000000000000000a0eaa04 000000000000000000000000ac10648c 0000a8e2 32 0000 1 0028 00102984
0000 2 0 0000000000000000000000000a0eaa04 000000000000000000000000ac10648c 0000a8e2 32 000a 0 0010 00102986
0000 2 0 0000000000000000000000000a7a290e 000000000000000000000000ac10e89e 000028cc 06 0005 1 0028 00102988
0000 2 0 0000000000000000000000000a7a290e 000000000000000000000000ac10e89e 000028cc 06 0005 1 0028 0010298a
0000 2 0 0000000000000000000000000a7a290e 000000000000000000000000ac10e89e 000028cc 06 0006 1 0018 0010298c
0000 2 0 0000000000000000000000000a7a290e 000000000000000000000000ac10e89e 000028cc 06 0000 1 0028 0010298e
0000 2 0 0000000000000000000000000a7a290e 000000000000000000000000ac10e89e 000028cc 06 000a 0 0010 00102990
0000 2 0 0000000000000000000000000a42f471 000000000000000000000000ac101380 00007f27 84 0005 1 0028 00102992
0000 2 0 0000000000000000000000000a42f471 000000000000000000000000ac101380 00007f27 84 0014 1 0050 00102994
0000 2 0 0000000000000000000000000a42f471 000000000000000000000000ac101380 00007f27 84 0000 1 0028 00102996
0000 2 0 0000000000000000000000000a42f471 000000000000000000000000ac101380 00007f27 84 000a 1 0050 00102998
0000 2 0 0000000000000000000000000a42f471 000000000000000000000000ac101380 00007f27 84 001e 0 0010 0010299a
0000 2 0 0000000000000000000000000a9d5c71 000000000000000000000000ac10c473 0000e4f7 06 0005 1 0028 0010299c
0000 2 0 0000000000000000000000000a9d5c71 000000000000000000000000ac10c473 0000e4f7 06 0014 1 0050 0010299e
0000 2 0 0000000000000000000000000a9d5c71 000000000000000000000000ac10c473 0000e4f7 06 0002 1 0058 001029a0
0000 2 0 0000000000000000000000000a9d5c71 000000000000000000000000ac10c473 0000e4f7 06 0000 1 00f0 001029a2
0000 2 0 0000000000000000000000000a9d5c71 000000000000000000000000ac10c473 0000e4f7 06 001e 0 0010 001029a4
0000 2 0 0000000000000000000000000a6e7d65 000000000000000000000000ac10d2c3 00003c37 11 0028 0 0050 001029a6
0000 2 0 0000000000000000000000000a6e7d65 000000000000000000000000ac10d2c3 00003c37 11 0032 1 0018 001029a8
0000 2 0 0000000000000000000000000a6e7d65 000000000000000000000000ac10d2c3 00003c37 11 002d 1 0040 001029aa
0000 2 0 0000000000000000000000000a6e7d65 000000000000000000000000ac10d2c3 00003c37 11 0000 1 0140 001029ac
0000 2 0 0000000000000000000000000afd16f8 000000000000000000000000ac109861 0000cbc4 2f 0028 0 0050 001029ae
0000 2 0 0000000000000000000000000afd16f8 000000000000000000000000ac109861 0000cbc4 2f 000a 0 0050 001029b0
0000 2 0 0000000000000000000000000afd16f8 000000000000000000000000ac109861 0000cbc4 2f 001e 0 0080 001029b2
0000 2 0 0000000000000000000000000afd16f8 000000000000000000000000ac109861 0000cbc4 2f 0000 1 0140 001029b4
0000 2 0 0000000000000000000000000acf5bc9 000000000000000000000000ac10deac 0000d7aa 32 0028 0 0050 001029b6
0000 2 0 0000000000000000000000000acf5bc9 000000000000000000000000ac10deac 0000d7aa 32 0028 0 0050 001029b8
0000 2 0 0000000000000000000000000acf5bc9 000000000000000000000000ac10deac 0000d7aa 32 0000 1 0140 001029ba
0000 2 0 0000000000000000000000000a282a9f 000000000000000000000000ac10241d 00008626 2f 0000 1 0190 001029bc
0000 2 0 0000000000000000000000000a282a9f 000000000000000000000000ac10241d 00008626 2f 0032 1 0190 001029be
0000 2 0 0000000000000000000000000a282a9f 000000000000000000000000ac10241d 00008626 2f 005a 0 0050 001029c0
0000 2 0 0000000000000000000000000acb4cf4 000000000000000000000000ac10baa9 00001458 06 003c 1 0050 001029c2
0000 2 0 0000000000000000000000000acb4cf4 000000000000000000000000ac10baa9 00001458 06 003e 0 0028 001029c4
0000 2 0 0000000000000000000000000acb4cf4 000000000000000000000000ac10baa9 00001458 06 003c 0 0050 001029c6
0000 2 0 0000000000000000000000000acb4cf4 000000000000000000000000ac10baa9 00001458 06 0000 1 01e0 001029c8
0000 2 0 0000000000000000000000000a187e1e 000000000000000000000000ac108257 00002e04 32 003c 1 0050 001029ca
0000 2 0 0000000000000000000000000a187e1e 000000000000000000000000ac108257 00002e04 32 0028 0 0050 001029cc
0000 2 0 0000000000000000000000000a187e1e 000000000000000000000000ac108257 00002e04 32 0046 0 0010 001029ce
0000 2 0 0000000000000000000000000a187e1e 000000000000000000000000ac108257 00002e04 32 0000 1 01e0 001029d0
0000 2 0 0000000000000000000000000a0fb8ba 000000000000000000000000ac108493 0000d7aa 84 0001 1 0008 001029d2
0000 2 0 0000000000000000000000000a0fb8ba 000000000000000000000000ac108493 0000d7aa 84 0003 1 0008 001029d4
0000 2 0 0000000000000000000000000a0fb8ba 000000000000000000000000ac108493 0000d7aa 84 0005 1 0008 001029d6
0000 2 0 0000000000000000000000000a0fb8ba 000000000000000000000000ac108493 0000d7aa 84 0007 1 0008 001029d8
0000 2 0 0000000000000000000000000a0fb8ba 000000000000000000000000ac108493 0000d7aa 84 0009 1 0008 001029da
0000 2 0 0000000000000000000000000a0fb8ba 000000000000000000000000ac108493 0000d7aa 84 000b 1 0008 001029dc
0000 2 0 0000000000000000000000000a0fb8ba 000000000000000000000000ac108493 0000d7aa 84 0000 1 0008 001029de
0000 2 0 0000000000000000000000000a0fb8ba 000000000000000000000000ac108493 0000d7aa 84 0002 1 0008 001029e0
0380 3 0 0000000000000000000000000a212d8d 000000000000000000000000ac107f26 0000afae 06 0005 1 0028 001031e0
0000 3 0 0000000000000000000000000a212d8d 000000000000000000000000ac107f26 0000afae 06 0003 1 0028 001031e2
0000 3 0 0000000000000000000000000a212d8d 000000000000000000000000ac107f26 0000afae 06 0000 1 0028 001031e4
0000 3 0 0000000000000000000000000a212d8d 000000000000000000000000ac107f26 0000afae 06 000a 0 0010 001031e6
0000 3 0 0000000000000000000000000ad404ef 000000000000000000000000ac10a9d0 00005bc9 32 0005 1 0028 001031e8
0000 3 0 0000000000000000000000000ad404ef 000000000000000000000000ac10a9d0 00005bc9 32 0005 1 0028 001031ea
0000 3 0 0000000000000000000000000ad404ef 000000000000000000000000ac10a9d0 00005bc9 32 0006 1 0018 001031ec
0000 3 0 0000000000000000000000000ad404ef 000000000000000000000000ac10a9d0 00005bc9 32 0000 1 0028 001031ee
0000 3 0 0000000000000000000000000ad404ef 000000000000000000000000ac10a9d0 00005bc9 32 000a 0 0010 001031f0
0000 3 0 0000000000000000000000000afdc454 000000000000000000000000ac1056a9 0000d041 32 0005 1 0028 001031f2
0000 3 0 0000000000000000000000000afdc454 000000000000000000000000ac1056a9 0000d041 32 0014 1 0050 001031f4
0000 3 0 0000000000000000000000000afdc454 000000000000000000000000ac1056a9 0000d041 32 0000 1 0028 001031f6
0000 3 0 0000000000000000000000000afdc454 000000000000000000000000ac1056a9 0000d041 32 000a 1 0050 001031f8
0000 3 0 0000000000000000000000000afdc454 000000000000000000000000ac1056a9 0000d041 32 001e 0 0010 001031fa
0000 3 0 0000000000000000000000000a2430e8 000000000000000000000000ac10a45d 00009d16 84 0005 1 0028 001031fc
0000 3 0 0000000000000000000000000a2430e8 000000000000000000000000ac10a45d 00009d16 84 0014 1 0050 001031fe
0000 3 0 0000000000000000000000000a2430e8 000000000000000000000000ac10a45d 00009d16 84 0002 1 0058 00103200
0000 3 0 0000000000000000000000000a2430e8 000000000000000000000000ac10a45d 00009d16 84 0000 1 00f0 00103202
0000 3 0 0000000000000000000000000a2430e8 000000000000000000000000ac10a45d 00009d16 84 001e 0 0010 00103204
0000 3 0 0000000000000000000000000a43b03c 000000000000000000000000ac106870 00005594 11 0028 0 0050 00103206
0000 3 0 0000000000000000000000000a43b03c 000000000000000000000000ac106870 00005594 11 0032 1 0018 00103208
0000 3 0 0000000000000000000000000a43b03c 000000000000000000000000ac106870 00005594 11 002d 1 0040 0010320a
0000 3 0 0000000000000000000000000a43b03c 000000000000000000000000ac106870 00005594 11 0000 1 0140 0010320c
0000 3 0 0000000000000000000000000af0dae6 000000000000000000000000ac10b2d5 000039e8 06 0028 0 0050 0010320e
0000 3 0 0000000000000000000000000af0dae6 000000000000000000000000ac10b2d5 000039e8 06 000a 0 0050 00103210
0000 3 0 0000000000000000000000000af0dae6 000000000000000000000000ac10b2d5 000039e8 06 001e 0 0080 00103212
0000 3 0 0000000000000000000000000af0dae6 000000000000000000000000ac10b2d5 000039e8 06 0000 1 0140 00103214
0000 3 0 0000000000000000000000000a6382d3 000000000000000000000000ac10d386 00007bf7 06 0028 0 0050 00103216
0000 3 0 0000000000000000000000000a6382d3 000000000000000000000000ac10d386 00007bf7 06 0028 0 0050 00103218
0000 3 0 0000000000000000000000000a6382d3 000000000000000000000000ac10d386 00007bf7 06 0000 1 0140 0010321a
0000 3 0 0000000000000000000000000aa58cd2 000000000000000000000000ac107841 00004334 2f 0000 1 0190 0010321c
0000 3 0 0000000000000000000000000aa58cd2 000000000000000000000000ac107841 00004334 2f 0032 1 0190 0010321e
0000 3 0 0000000000000000000000000aa58cd2 000000000000000000000000ac107841 00004334 2f 005a 0 0050 00103220
0000 3 0 0000000000000000000000000ad1538e 000000000000000000000000ac102a51 0000169f 11 003c 1 0050 00103222
0000 3 0 0000000000000000000000000ad1538e 000000000000000000000000ac102a51 0000169f 11 003e 0 0028 00103224
0000 3 0 0000000000000000000000000ad1538e 000000000000000000000000ac102a51 0000169f 11 003c 0 0050 00103226
0000 3 0 0000000000000000000000000ad1538e 000000000000000000000000ac102a51 0000169f 11 0000 1 01e0 00103228
0000 3 0 0000000000000000000000000a10d938 000000000000000000000000ac10ae51 0000cf8f 84 003c 1 0050 0010322a
0000 3 0 0000000000000000000000000a10d938 000000000000000000000000ac10ae51 0000cf8f 84 0028 0 0050 0010322c
0000 3 0 0000000000000000000000000a10d938 000000000000000000000000ac10ae51 0000cf8f 84 0046 0 0010 0010322e
0000 3 0 0000000000000000000000000a10d938 000000000000000000000000ac10ae51 0000cf8f 84 0000 1 01e0 00103230
0000 3 0 0000000000000000000000000a010b92 000000000000000000000000ac10590b 0000dc22 2f 0001 1 0008 00103232
0000 3 0 0000000000000000000000000a010b92 000000000000000000000000ac10590b 0000dc22 2f 0003 1 0008 00103234
0000 3 0 0000000000000000000000000a010b92 000000000000000000000000ac10590b 0000dc22 2f 0005 1 0008 00103236
0000 3 0 0000000000000000000000000a010b92 000000000000000000000000ac10590b 0000dc22 2f 0007 1 0008 00103238
0000 3 0 0000000000000000000000000a010b92 000000000000000000000000ac10590b 0000dc22 2f 0009 1 0008 0010323a
0000 3 0 0000000000000000000000000a010b92 000000000000000000000000ac10590b 0000dc22 2f 000b 1 0008 0010323c
0000 3 0 0000000000000000000000000a010b92 000000000000000000000000ac10590b 0000dc22 2f 0000 1 0008 0010323e
0000 3 0 0000000000000000000000000a010b92 000000000000000000000000ac10590b 0000dc22 2f 0002 1 0008 00103240
0380 2 1 20010db86568cf91ae29271b3dab7e8b 20010db8411c8212f0660862e6246ae9 d1fdf528 2f 0030 1 0060 00103a40
0000 5 1 20010db86bc626a9cf4410c20cfc6e3b 20010db854a02c8f43f411cd28301eb8 0dd9e995 84 0011 0 0078 00103a42
0000 5 1 20010db86bc626a9cf4410c20cfc6e3b 20010db854a02c8f43f411cd28301eb8 0dd9e995 84 0002 1 0030 00103a44
0000 2 1 20010db86568cf91ae29271b3dab7e8b 20010db8411c8212f0660862e6246ae9 d1fdf528 2f 001c 1 0018 00103a46
0000 1 1 20010db8334d54abd492fa7f9404d6f1 20010db8be0cb88e0e14fda5c8fd2764 836be097 11 001b 1 0088 00103a48
0000 1 1 20010db8334d54abd492fa7f9404d6f1 20010db8be0cb88e0e14fda5c8fd2764 836be097 11 0034 0 0003 00103a4a
0000 0 1 20010db8aff11ab57b0b1f8e226c53e7 20010db88f186e8a37428de0fb6cb186 768d9866 2f 0000 1 0088 00103a4c
0000 1 1 20010db8334d54abd492fa7f9404d6f1 20010db8be0cb88e0e14fda5c8fd2764 836be097 11 000c 1 0060 00103a4e
0000 2 1 20010db86568cf91ae29271b3dab7e8b 20010db8411c8212f0660862e6246ae9 d1fdf528 2f 003c 0 000a 00103a50
0000 0 1 20010db8aff11ab57b0b1f8e226c53e7 20010db88f186e8a37428de0fb6cb186 768d9866 2f 001b 1 0060 00103a52
0000 0 1 20010db8aff11ab57b0b1f8e226c53e7 20010db88f186e8a37428de0fb6cb186 768d9866 2f 0016 1 0028 00103a54
0000 2 1 20010db86568cf91ae29271b3dab7e8b 20010db8411c8212f0660862e6246ae9 d1fdf528 2f 000b 1 0088 00103a56
0000 2 1 20010db86568cf91ae29271b3dab7e8b 20010db8411c8212f0660862e6246ae9 d1fdf528 2f 0008 1 0018 00103a58
0000 1 1 20010db8334d54abd492fa7f9404d6f1 20010db8be0cb88e0e14fda5c8fd2764 836be097 11 0018 1 0018 00103a5a
0000 3 0 0000000000000000000000000a644f24 000000000000000000000000ac10e7ec 0000c3de 2f 0000 1 0028 00103a5c
0000 1 1 20010db8334d54abd492fa7f9404d6f1 20010db8be0cb88e0e14fda5c8fd2764 836be097 11 002c 1 0040 00103a5e
0000 2 1 20010db86568cf91ae29271b3dab7e8b 20010db8411c8212f0660862e6246ae9 d1fdf528 2f 0003 1 0028 00103a60
0000 1 1 20010db8334d54abd492fa7f9404d6f1 20010db8be0cb88e0e14fda5c8fd2764 836be097 11 0000 1 0060 00103a62
0000 4 1 20010db8b1643e2177b92e6a0712707d 20010db84c965267a2decbcee7f81cf5 42d4ad5d 11 000f 1 0088 00103a64
0000 6 0 0000000000000000000000000a7dd453 000000000000000000000000ac100324 0000876e 2f 0000 1 0060 00103a66
0000 2 1 20010db86568cf91ae29271b3dab7e8b 20010db8411c8212f0660862e6246ae9 d1fdf528 2f 001f 1 0088 00103a68
0000 6 0 0000000000000000000000000a7dd453 000000000000000000000000ac100324 0000876e 2f 0000 1 0060 00103a6a
0000 3 0 0000000000000000000000000a644f24 000000000000000000000000ac10e7ec 0000c3de 2f 0021 1 0018 00103a6c
0000 4 1 20010db8b1643e2177b92e6a0712707d 20010db84c965267a2decbcee7f81cf5 42d4ad5d 11 0034 1 0060 00103a6e
0000 5 1 20010db86bc626a9cf4410c20cfc6e3b 20010db854a02c8f43f411cd28301eb8 0dd9e995 84 0011 0 0078 00103a70
0000 4 1 20010db8b1643e2177b92e6a0712707d 20010db84c965267a2decbcee7f81cf5 42d4ad5d 11 003d 1 0030 00103a72
0000 5 1 20010db86bc626a9cf4410c20cfc6e3b 20010db854a02c8f43f411cd28301eb8 0dd9e995 84 0000 1 0088 00103a74
0000 2 1 20010db86568cf91ae29271b3dab7e8b 20010db8411c8212f0660862e6246ae9 d1fdf528 2f 0000 1 0018 00103a76
0000 3 0 0000000000000000000000000a644f24 000000000000000000000000ac10e7ec 0000c3de 2f 000d 1 0028 00103a78
0000 1 0 0000000000000000000000000a4625c9 000000000000000000000000ac108125 00005ba4 32 0000 0 0069 00103a7a
0000 2 1 20010db8244a7a335f4bf1608625b8d9 20010db8223d40e932122929c0abb6a9 9a5d8bfe 84 0032 1 0038 00103a7c
0000 3 0 0000000000000000000000000a644f24 000000000000000000000000ac10e7ec 0000c3de 2f 0005 1 0040 00103a7e
0000 3 0 0000000000000000000000000a644f24 000000000000000000000000ac10e7ec 0000c3de 2f 0024 1 0060 00103a80
0000 3 0 0000000000000000000000000a644f24 000000000000000000000000ac10e7ec 0000c3de 2f 0012 1 0018 00103a82
0000 6 0 0000000000000000000000000a7dd453 000000000000000000000000ac100324 0000876e 2f 000c 0 001f 00103a84
0000 3 0 0000000000000000000000000a644f24 000000000000000000000000ac10e7ec 0000c3de 2f 0020 1 0048 00103a86
0000 0 1 20010db8d2ca5595c8e3a1b193fb2455 20010db8ee66eee1a9c4407798fce4a9 2b76483c 32 000f 1 0060 00103a88
0000 3 0 0000000000000000000000000a644f24 000000000000000000000000ac10e7ec 0000c3de 2f 0015 1 0060 00103a8a
0000 3 1 20010db8535aa700b97e3c4c064d255e 20010db836382344e1e40aaaddeeeadd 3934d0b4 32 001f 1 0028 00103a8c
0000 7 1 20010db817c7c4218064b6637b6442fa 20010db8b90780dc61b89f59fdf436e6 6f6d167e 84 0033 1 0048 00103a8e
0000 2 1 20010db8244a7a335f4bf1608625b8d9 20010db8223d40e932122929c0abb6a9 9a5d8bfe 84 000f 1 0088 00103a90
0000 3 0 0000000000000000000000000a644f24 000000000000000000000000ac10e7ec 0000c3de 2f 0022 1 0010 00103a92
0000 7 1 20010db817c7c4218064b6637b6442fa 20010db8b90780dc61b89f59fdf436e6 6f6d167e 84 002e 1 0028 00103a94
0000 7 1 20010db817c7c4218064b6637b6442fa 20010db8b90780dc61b89f59fdf436e6 6f6d167e 84 0035 1 0028 00103a96
0000 3 1 20010db8535aa700b97e3c4c064d255e 20010db836382344e1e40aaaddeeeadd 3934d0b4 32 000b 1 0088 00103a98
0000 0 1 20010db8d2ca5595c8e3a1b193fb2455 20010db8ee66eee1a9c4407798fce4a9 2b76483c 32 0034 0 0078 00103a9a
0000 2 1 20010db8244a7a335f4bf1608625b8d9 20010db8223d40e932122929c0abb6a9 9a5d8bfe 84 0000 1 0018 00103a9c
0000 7 1 20010db817c7c4218064b6637b6442fa 20010db8b90780dc61b89f59fdf436e6 6f6d167e 84 0000 1 0040 00103a9e
0000 7 1 20010db817c7c4218064b6637b6442fa 20010db8b90780dc61b89f59fdf436e6 6f6d167e 84 002b 1 0018 00103aa0
0000 2 1 20010db8244a7a335f4bf1608625b8d9 20010db8223d40e932122929c0abb6a9 9a5d8bfe 84 0036 1 0060 00103aa2
0000 4 0 0000000000000000000000000a6a01e2 000000000000000000000000ac102064 0000de53 84 001d 1 0028 00103aa4
0000 0 1 20010db8aff11ab57b0b1f8e226c53e7 20010db88f186e8a37428de0fb6cb186 768d9866 2f 0028 1 0048 00103aa6
0000 3 1 20010db8535aa700b97e3c4c064d255e 20010db836382344e1e40aaaddeeeadd 3934d0b4 32 001c 1 0018 00103aa8
0000 3 1 20010db8535aa700b97e3c4c064d255e 20010db836382344e1e40aaaddeeeadd 3934d0b4 32 0006 1 0028 00103aaa
0000 0 1 20010db8d2ca5595c8e3a1b193fb2455 20010db8ee66eee1a9c4407798fce4a9 2b76483c 32 001b 1 0088 00103aac
0000 3 1 20010db8535aa700b97e3c4c064d255e 20010db836382344e1e40aaaddeeeadd 3934d0b4 32 0038 1 0018 00103aae
0000 4 0 0000000000000000000000000a6a01e2 000000000000000000000000ac102064 0000de53 84 0016 1 0028 00103ab0
0000 7 1 20010db817c7c4218064b6637b6442fa 20010db8b90780dc61b89f59fdf436e6 6f6d167e 84 0033 1 0028 00103ab2
0000 3 1 20010db8535aa700b97e3c4c064d255e 20010db836382344e1e40aaaddeeeadd 3934d0b4 32 0027 1 0088 00103ab4
0000 3 0 0000000000000000000000000a644f24 000000000000000000000000ac10e7ec 0000c3de 2f 0005 1 0040 00103ab6
0000 0 1 20010db8d2ca5595c8e3a1b193fb2455 20010db8ee66eee1a9c4407798fce4a9 2b76483c 32 0034 0 0078 00103ab8
0000 3 1 20010db8535aa700b97e3c4c064d255e 20010db836382344e1e40aaaddeeeadd 3934d0b4 32 001c 1 0060 00103aba
0000 3 0 0000000000000000000000000a644f24 000000000000000000000000ac10e7ec 0000c3de 2f 0000 1 0028 00103abc
0000 7 1 20010db817c7c4218064b6637b6442fa 20010db8b90780dc61b89f59fdf436e6 6f6d167e 84 0008 1 0040 00103abe
0000 5 1 20010db8466db980e5f7e29af371d460 20010db8af7d86cfa6173c73fbaf3cc1 13c0701b 11 0000 1 0088 00103ac0
0000 0 1 20010db8aff11ab57b0b1f8e226c53e7 20010db88f186e8a37428de0fb6cb186 768d9866 2f 0016 1 0028 00103ac2
0000 4 0 0000000000000000000000000a6a01e2 000000000000000000000000ac102064 0000de53 84 0000 1 0060 00103ac4
0000 0 1 20010db8d2ca5595c8e3a1b193fb2455 20010db8ee66eee1a9c4407798fce4a9 2b76483c 32 001b 1 0088 00103ac6
0000 7 1 20010db817c7c4218064b6637b6442fa 20010db8b90780dc61b89f59fdf436e6 6f6d167e 84 0038 0 0051 00103ac8
0000 0 1 20010db8d2ca5595c8e3a1b193fb2455 20010db8ee66eee1a9c4407798fce4a9 2b76483c 32 0003 1 0060 00103aca
0000 0 1 20010db8aff11ab57b0b1f8e226c53e7 20010db88f186e8a37428de0fb6cb186 768d9866 2f 0011 1 0028 00103acc
0000 0 1 20010db8d2ca5595c8e3a1b193fb2455 20010db8ee66eee1a9c4407798fce4a9 2b76483c 32 002c 1 0040 00103ace
0000 0 1 20010db8d2ca5595c8e3a1b193fb2455 20010db8ee66eee1a9c4407798fce4a9 2b76483c 32 0000 1 0018 00103ad0
0000 6 1 20010db88cf9eb2203fa7a8d52de8a5f 20010db81492bc138f8ba752ca76f0e4 03e7a765 06 0019 1 0088 00103ad2
0000 0 1 20010db8aff11ab57b0b1f8e226c53e7 20010db88f186e8a37428de0fb6cb186 768d9866 2f 0038 1 0028 00103ad4
0000 6 1 20010db88cf9eb2203fa7a8d52de8a5f 20010db81492bc138f8ba752ca76f0e4 03e7a765 06 002a 0 004b 00103ad6
0000 0 1 20010db8aff11ab57b0b1f8e226c53e7 20010db88f186e8a37428de0fb6cb186 768d9866 2f 0035 1 0048 00103ad8
0000 6 1 20010db88cf9eb2203fa7a8d52de8a5f 20010db81492bc138f8ba752ca76f0e4 03e7a765 06 0000 1 0088 00103ada
0000 4 0 0000000000000000000000000a6a01e2 000000000000000000000000ac102064 0000de53 84 0000 1 0060 00103adc
0000 3 0 0000000000000000000000000a644f24 000000000000000000000000ac10e7ec 0000c3de 2f 0030 0 004d 00103ade
0000 7 1 20010db80a9121890ada732b583df3ca 20010db89c41ee29ebf03f607b874f94 1ed683eb 84 0005 1 0018 00103ae0
0000 7 1 20010db817c7c4218064b6637b6442fa 20010db8b90780dc61b89f59fdf436e6 6f6d167e 84 001f 1 0060 00103ae2
0000 6 1 20010db88cf9eb2203fa7a8d52de8a5f 20010db81492bc138f8ba752ca76f0e4 03e7a765 06 0011 1 0018 00103ae4
0000 4 0 0000000000000000000000000a6a01e2 000000000000000000000000ac102064 0000de53 84 000c 1 0088 00103ae6
0000 7 1 20010db817c7c4218064b6637b6442fa 20010db8b90780dc61b89f59fdf436e6 6f6d167e 84 001c 1 0018 00103ae8
0000 7 1 20010db817c7c4218064b6637b6442fa 20010db8b90780dc61b89f59fdf436e6 6f6d167e 84 0010 1 0060 00103aea
0000 0 1 20010db8aff11ab57b0b1f8e226c53e7 20010db88f186e8a37428de0fb6cb186 768d9866 2f 0027 1 0088 00103aec
0000 7 1 20010db80a9121890ada732b583df3ca 20010db89c41ee29ebf03f607b874f94 1ed683eb 84 0010 0 0026 00103aee
0000 7 1 20010db80a9121890ada732b583df3ca 20010db89c41ee29ebf03f607b874f94 1ed683eb 84 0000 1 0028 00103af0
0000 0 1 20010db8aff11ab57b0b1f8e226c53e7 20010db88f186e8a37428de0fb6cb186 768d9866 2f 003d 0 000a 00103af2
0000 7 1 20010db80a9121890ada732b583df3ca 20010db89c41ee29ebf03f607b874f94 1ed683eb 84 0008 1 0040 00103af4
0000 5 1 20010db8466db980e5f7e29af371d460 20010db8af7d86cfa6173c73fbaf3cc1 13c0701b 11 0025 1 0060 00103af6
0000 6 1 20010db88cf9eb2203fa7a8d52de8a5f 20010db81492bc138f8ba752ca76f0e4 03e7a765 06 0011 1 0018 00103af8
0000 5 1 20010db8466db980e5f7e29af371d460 20010db8af7d86cfa6173c73fbaf3cc1 13c0701b 11 0031 1 0040 00103afa
0000 5 1 20010db8466db980e5f7e29af371d460 20010db8af7d86cfa6173c73fbaf3cc1 13c0701b 11 0000 1 0088 00103afc
0000 6 1 20010db88cf9eb2203fa7a8d52de8a5f 20010db81492bc138f8ba752ca76f0e4 03e7a765 06 0001 1 0060 00103afe
0000 4 0 0000000000000000000000000a6a01e2 000000000000000000000000ac102064 0000de53 84 000c 1 0088 00103b00
0000 5 1 20010db8466db980e5f7e29af371d460 20010db8af7d86cfa6173c73fbaf3cc1 13c0701b 11 0022 1 0018 00103b02
0000 6 1 20010db88cf9eb2203fa7a8d52de8a5f 20010db81492bc138f8ba752ca76f0e4 03e7a765 06 0014 1 0028 00103b04
0000 5 1 20010db8466db980e5f7e29af371d460 20010db8af7d86cfa6173c73fbaf3cc1 13c0701b 11 0016 1 0060 00103b06
0000 4 0 0000000000000000000000000a6a01e2 000000000000000000000000ac102064 0000de53 84 0022 0 003c 00103b08
0000 5 1 20010db8466db980e5f7e29af371d460 20010db8af7d86cfa6173c73fbaf3cc1 13c0701b 11 0039 0 0015 00103b0a
0000 5 1 20010db8466db980e5f7e29af371d460 20010db8af7d86cfa6173c73fbaf3cc1 13c0701b 11 0039 0 0015 00103b0c
0000 5 1 20010db8466db980e5f7e29af371d460 20010db8af7d86cfa6173c73fbaf3cc1 13c0701b 11 001e 1 0020 00103b0e
0000 5 1 20010db8466db980e5f7e29af371d460 20010db8af7d86cfa6173c73fbaf3cc1 13c0701b 11 0011 1 0028 00103b10
0480 2 1 20010db8578666be513476c044304170 20010db87fa9fbab22738a18b944d5ea 8bf7d625 11 0014 0 0050 00104310
0000 3 1 20010db88f4570aa206fc7e68da2ffe5 20010db822027cf51b22029239fab838 f0a15000 11 0005 1 0028 00104312
0140 2 0 0000000000000000000000000a2b9719 000000000000000000000000ac10cbae 0000ed68 11 0000 1 2000 00104b12
0000 1 1 20010db8dc48f5eca19a86356836d84e 20010db8f09be64e3e1f04f7b62dd09f 58d7d44b 84 0000 1 2000 00104b14
0000 6 0 0000000000000000000000000a92d5ee 000000000000000000000000ac106dc3 00002ce5 84 0000 1 2000 00104b16
0700 4 0 0000000000000000000000000aa45f77 000000000000000000000000ac1001e3 0000597d 11 0000 1 1d00 00105316
0000 2 1 20010db8578666be513476c044304170 20010db87fa9fbab22738a18b944d5ea 8bf7d625 11 001e 1 0018 00105318
0000 3 1 20010db88f4570aa206fc7e68da2ffe5 20010db822027cf51b22029239fab838 f0a15000 11 0003 1 0028 0010531a
END
