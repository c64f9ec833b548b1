aa9228fe38da3237eca324c8a2348955092e36531ce12303328f3923d6d6427e  final/txd.def
e508784f37d56f77fe41a23c4f9a538bedf7e3d4232ecfeecce8d2285f245289  final/txd.gds
eed37c94e6f8a6a15a368da9d37bb9d3d00f8329774995c612d65a0a930c3a13  final/txd.v
00897d02900ec38507899a9bbf74c0de527186fa9f3fa4f766d5da013e8c8dda  final/txd.spef
9d6497875aedfa7846b9dc932bf6cec9acb5ce930f221f2646ad8fc5f9435114  synth/txd.v
