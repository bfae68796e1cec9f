# written by scripts/layout_digest.py through make b1-release-digest from build/b1/final of a build of commit af51d70, whose B1 inputs release 1.8 keeps
def beb248a82bfa1373126f8461518f130fa5bd816da1c7607fc53771552dc4a7c8 61867875
dbu 0.001
layer 1/0 8284dd4ae084c8021d6824fa497952f130ad84f7b425406f135bb809150ac4a4
layer 5/0 53cc22b6efaae2c01997d7c7b9cbeca510b04062969aebed154b78e5114dbc5c
layer 6/0 c183da69b5e62477c98d043b9099b628ca964e6677ebf63001d94ba4c43724a5
layer 8/0 f4501118bce9e608d19e093ca08b56c4f72ab449ff6becc9721418811a857f04
layer 8/2 62ce14609d050d3bf220458c46e14e0d5c0a7ad14ac0dedda4e071b9374e5059
layer 8/25 c3deea23c087f9a6f4020651ac8893cc935c7a8dba920994d7b62c9cbb389e7a
layer 8/29 671ca2b24633ac30d15043e482929ecded984ded9fda4a7d8f11faa5ab15f1f6
layer 10/0 72305736405d72de29a356a8bf2c2c56c013661bcc31180dc0e784b724809206
layer 10/2 491b605b7936d1c6c94b1d70684e827a25cb9a4e560b27e0643d8a959f7d89be
layer 10/25 752cf76f88ce8fb30807d84634e631269c1a6734d005a4a50216286448117a9c
layer 10/29 38c66385ce0a732cd495dc0b93165923d5d7aa30d90afc05df26f3e3ba3ef0c4
layer 14/0 3ecc58ed85548430cc4dc23df81fd7b8f83c437f3a879b5de31da02e1a7990f8
layer 16/0 2ae91aa56518e14d853df2dec2f4eb64f84a1bfe8e83adc89e16b1149ccc03ea
layer 19/0 495c30f505f2f9d9f098e3d2bc9c315f397e8d284b216f23f6e714b44612539b
layer 25/0 7fbee24d700202fc14ff03bdedaa9cbef5243e9780e54f46d2cbe8131c4d3ecc
layer 29/0 2860d5342083e0b7b58d7d7f1bd43f36712b7db9409527138a2c7001de289b53
layer 30/0 31cef41193c8bc4e1a1c1903817d5939e8094a04b8d09cd988409859bebb689e
layer 30/2 8fb26c1896f16272247975329865d0497d077f1cb45d42ef011ddbcd17f8e602
layer 30/25 91c0565028ecbcd945541666b009bebdc16ab410978611cd92e0de5af32c5c61
layer 30/29 cdfa915c99c6f272a2317dd146a5eec32b5889d83329df63bb5064960d0dd154
layer 31/0 f1dd1d28dfc0df30a0e6bfb558d9f2cc1747b8f81886aa7b404bbe1c74ed2838
layer 49/0 3ba19ee4257124e5f9d8af99ba710351528fc209f522ef648102a3b8f0299ab9
layer 50/0 7e2a4b41fd34443ae689a7cda5acb823797ff065f8a60f227fb9441a6c1ed613
layer 50/2 57bef3b1840e1018239c2a61e9e12502eb1ad853f07f313b4bd456ee0398f7ce
layer 50/25 2613d30ac63e5fdbbea22f5afd2ab4a1ddbd5dce6d8bfe8104d74b68b5379b89
layer 63/0 2705dc388d1fb0419626af6a51210a56bce9853281fe6af806bec04ed742bea7
layer 66/0 89891fc5bda3b7ff67fa131deabf67e5022679eb687617d226426b9bc5df28e4
layer 67/0 1533662bf1c42889ad29d5e1886eef0423dcb4da6ba34f947591dd8d4eec446f
layer 125/0 cc5a6a0d34ed0b6ca57401d8f1e32b795e0e25d5e42c5de9388679d7ce8c48b7
layer 126/0 90f44013ec473112763592ed761a31996f01598c6269f79a62bf59d1fb918bff
layer 126/2 9d9c7abcbf8f422b28012de41a2bbda78e53537a8f2f0d8662aa6a49ef45d3b0
layer 126/25 a1ca5407666544a879cd6648e1002d1cc2877545ff7365688a9a8196dc6748e0
layer 189/4 374215d700f7c62b1b8d0a28810bfbc1cf6d3237ef3e08ce0df1cd34db555a7b
