# Written by checks/gds_masks.py digest from release 1.1's final GDS, run 009
top navelwort_chip
dbu 0.001
layer 1/0 shapes 1177 placements 204792 sha256 29fe9eef3521a928e46efd3ca010ade7aff2c4e13c37f2421465860e9400d82e
layer 1/22 shapes 31055 placements 0 sha256 f50abb3305796e2ee98fe90c029c37a5bf184c022c252e35de5d9eb70fc4fff1
layer 5/0 shapes 948 placements 203798 sha256 0536423875ca669e1848180f206218c26567959d71bf03065f58f64661acb14d
layer 5/22 shapes 31055 placements 0 sha256 e77fe33cf9500c1a53afcede4832b791fa903aa0a2ee04482b2af6afaa9ff30f
layer 6/0 shapes 595359 placements 204796 sha256 ab62eb56a888f97118e7f50b2a31a824182be6529d854a081f394b61b5dc3d94
layer 8/0 shapes 165519 placements 206200 sha256 66a88d5d08fca20c2d3c784d6c742c805ce69dd29bc5a933ea37a432ad09a40d
layer 8/2 shapes 1402 placements 204494 sha256 2cc57a38683340682af09c488aa13f689ba5001e3dcc70441cfd6bfc5a9fddd8
layer 8/22 shapes 159040 placements 0 sha256 49d48defa1cb6795f9be302f2d4678ca5d5e42a54474001303c38d0858e339d4
layer 8/25 shapes 471 placements 203220 sha256 421b4b9b0b555a26486249be0ca0a20bb9b18e0e7287b2a0d4e2aaf0d4057857
layer 8/29 shapes 3 placements 54 sha256 5396a09afbba1d0dde974b6167b65d8d90cd2196e0eae709f4789decf7433254
layer 9/0 shapes 9 placements 73 sha256 29760cc052b8e7944ff783d72b57296e0d2f48560c31003a12ac744e6c7b6901
layer 10/0 shapes 548564 placements 3784 sha256 4c43a4d3631723f67f0a4cdf3bf8e5e9f412f43b17acad083eb65ac3c1255ee0
layer 10/2 shapes 1896 placements 561 sha256 b04b05e20681ca0fedf08e0c80c001c89a9f511d29697d1772ef83ab897c129e
layer 10/22 shapes 236265 placements 0 sha256 8c7b01fa22730357da098d26cd5edf1037450ea331970feed7624e91c62101f0
layer 10/25 shapes 1856 placements 537 sha256 8917359869072d8039963f97310f3071e2c8b35cf7ba3f00a2816711fdfeb818
layer 10/29 shapes 6 placements 251 sha256 4971281d86241eaf7bd083a1a4eced0f4e2204a9dfdf3951baac3a18bf7d0587
layer 14/0 shapes 507 placements 204762 sha256 2e56ce428bb12a0cf0279ed051c669f07eac1142f4cefe5d4fdf198ea8c60283
layer 16/0 shapes 141 placements 1889 sha256 75f4abbf6658d008eaa4d8afeca3844705630e0d8178c63c1e8afdf8d2eeb262
layer 19/0 shapes 294942 placements 2113 sha256 6b79300b30d26cea7ff1a23dcc652c5f00c307a046f3ffa9b3a25fe825a5edf2
layer 25/0 shapes 12 placements 298 sha256 62d407004db71462103a4f5e693566b6e14edf991f1eebd99422146e33207439
layer 28/0 shapes 2 placements 42 sha256 036e8022e45ffcfe7d2565b8b467fd81939a11133ad4d1db20c8a8c9c92b68a2
layer 29/0 shapes 298442 placements 2311 sha256 b07da27ec6d5894bb12e7c789bb5c17d57392baa4e1de867dafc05ded64559e6
layer 30/0 shapes 278803 placements 3688 sha256 dae3ec9fb7ebc52d02e59fd1469b2ae0c690efbc2d57b6861d229c994ca57694
layer 30/2 shapes 1010 placements 840 sha256 725a27172732a6f48dabd0e4c21c924057ecb4a41c40b7e22677ee1a531749ff
layer 30/22 shapes 213259 placements 0 sha256 788c8f2a4af60c5e1ec75fb6eed716041a5a5e8c71e3624f48b9e976564981c4
layer 30/25 shapes 954 placements 783 sha256 d0c2b6152399fe92fe72182efb086f31251007922ca32b9ec1fa088929ec3a09
layer 30/29 shapes 6 placements 363 sha256 b7f194050d2844b49a7881a8b8e63f940fdc0e0179ce04bb1bce486787bb7b71
layer 31/0 shapes 325 placements 204798 sha256 38a8576d367bed5f486a0933ed0018494c3fd6773b2e208ffb8c4d434b854d05
layer 39/0 shapes 24 placements 0 sha256 7cc4a573d1e8241eb01f553a23283dd1f69771fc944049d490d692c893a402b8
layer 39/4 shapes 1 placements 0 sha256 00dc740cb2f972d6c57af35f121c5f06420ba1db3953b70de26068aa3e8e63c6
layer 40/0 shapes 63 placements 354 sha256 be1e45394e8c689b4ecc2731126f509e74323a10c342b514b1cf3033b14264f7
layer 41/0 shapes 1 placements 74 sha256 24826fefa0d8888c757436ecb1ed8c0dd0e7e29bbb7eecf4799bf5528b4a45d8
layer 44/0 shapes 8 placements 76 sha256 f4b658395836a3b332f53fed09d815f38cb9644ce03619c97667de8fc3dd90ac
layer 49/0 shapes 166814 placements 1410 sha256 056167922003a7f576b827d5b7e7e59f0735cb59320109fa508d93f34ade71f2
layer 50/0 shapes 63686 placements 1647 sha256 f3a1749abf9955a882410fb95ce9aac70d0845654d7a8ab886b78a328bb684ad
layer 50/2 shapes 536 placements 334 sha256 0fa9b01151f44e6289ece25b668271b0f32fe9a54c7bfd83ab1e0fbd35c592dd
layer 50/22 shapes 228591 placements 0 sha256 b6574ac278fb2d7a3825eb1b77acdffb8e03285794cddbd1414a62c592d9de10
layer 50/25 shapes 536 placements 334 sha256 fd50bf175e386365d03bd47cc5ab5a336c3f092d5d7ff04bfc5bce4991c91ad2
layer 63/0 shapes 142 placements 1168 sha256 e12090a72bf9d36f5024549bcec470cc112f52de30ca050e30f5b584f01f2d85
layer 66/0 shapes 482922 placements 161 sha256 88bd2a15226c3ce12d69388eed44d91a4bc098219a1a21eb43f058543a511182
layer 67/0 shapes 46394 placements 398 sha256 a531b42b469d3a79e51d88fde7b25e5f7b3f8683415b877599f579ee7d8073ef
layer 67/2 shapes 234 placements 324 sha256 083765685f2f812328b35b4a2dfbf0cd219938bfc31876640b900e06160ad5ec
layer 67/22 shapes 213116 placements 0 sha256 a8d0443e30ce44016228f24e5f0b58a20bbc8b86ea25c7c4d184b88ac49ca8c3
layer 67/25 shapes 185 placements 324 sha256 015a1b01178bd8fc9d97af272104b6b8c65f06ade538c8136524e6df2a0221c9
layer 99/31 shapes 11 placements 423 sha256 3b02ed0fd94bf6ed6915481218498903214f91dd51c2b3e2124aea4589f9d8d0
layer 111/0 shapes 2 placements 42 sha256 2769a49abae95c3256c679d58e04158619bcfc51294d72fbb2569baf65fd6df9
layer 125/0 shapes 85858 placements 161 sha256 f3082ce5026af2582b0e0e2d217e33fae5b0f15d257f9fdbe0472652411d5ec4
layer 126/0 shapes 14486 placements 398 sha256 87cc38b269325c948bcac5cf14f7b4c30dc6c98a55dc3accaf85f3d0290d8c72
layer 126/2 shapes 112 placements 324 sha256 6aa4e47fb6aecb69f89ca9e400d9340a27f845858585cf5c3598996d81b138a2
layer 126/22 shapes 25559 placements 0 sha256 e079fe869ffa6923b953dfb958a6d1e4ee39ce349d932c6bc42e63d16e1e05db
layer 126/25 shapes 112 placements 324 sha256 bd8c095f0e574bfcc0d8818038c6e12245bdf1c9348f92217a7d674f0b9fbd59
layer 133/0 shapes 52160 placements 161 sha256 4a7f9700fe3674ed5fa0008b7674bab452ff40637f4cc132a2be808f5cd6a2de
layer 134/0 shapes 3398 placements 398 sha256 14e074f6501f94773b6e2a33049b3e83c38886651da16e235f12ee8e25b8fe0e
layer 134/2 shapes 90 placements 324 sha256 e2cfacb63382d98def72af53861248df006e1bcd70ade8a2e66bc1702834ea8a
layer 134/22 shapes 14224 placements 0 sha256 ea5f1e76fdd63681578b1b3fbb048ea87344ef6cde100c1d504a7875643806b7
layer 134/25 shapes 90 placements 324 sha256 37e55ea9ba7440c67c409944f98a33f351612bec14c549abd3435f9154515e03
layer 189/4 shapes 70 placements 203030 sha256 bba43b23b77c26f1df350d4ec60c8e4a5e22299ab608693e2bf589705b1f8312
