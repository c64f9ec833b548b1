dd4c382861d12dff13cc50008e6b11da87b550f1bbe1fc817e319fba18727248  final/txd.def
7c03bef3440d6a9b724508db28e2f0b37fe1ecda807d4cbb981108e462f9c50c  final/txd.gds
