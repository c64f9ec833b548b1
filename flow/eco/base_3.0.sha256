a30ba262376b62f352001763deb4f6f254f8c580944cf2a9c8d4c163a7a2fea1  final/txd.def
aa0ac305a3b55753ac644042909e78e9908825b572c215fb9f4aeeabddb10c08  final/txd.gds
da254328c5f5875027453dacbcf9767e9e628fe625cd4bed56f615f8640c2f2a  final/txd.v
06453d4c8d45c5ffbd59cd7035d590ba842a9bdef2f7a6e2b58d7b515e4d7aaa  final/txd.spef
a9f919a89dc2bd232ef76e187a133e1867fabf4115624b87e2de7c764fb1a86a  synth/txd.v
