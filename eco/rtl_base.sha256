d52eb152bcd86d4ef4bd0fff427d2208ffde801907845be6110a59654dc3601b  rtl/ihp/plrx_clock_gate.sv
8d66bdfccdafd9cea87e0914be182a6a117e2030b09bc383b1436a4b355d1663  rtl/ihp/plrx_sram_2p.sv
d7f5a42faf527c3f99816fd09c8dc16253a24fde9ccae518fbd7e0d802f88509  rtl/ihp/plrx_sram_sp.sv
da549f6bf4a8772930f2d71f5d73c944400b401c022b0d5f790f1d5f31d08694  rtl/plrx.sv
0727db723ae85accef543ff8e582618337a88293edeeb986a451682caa1756cf  rtl/plrx_acs.sv
5ad74371cd67b2933fed26d00821ba76deff98486ad7147eb02dafd9c2cc4fad  rtl/plrx_bin_fifo.sv
00bd6efebd204496777bb31f356ad7953246fa5a8d8f0389c266543538197b11  rtl/plrx_combiner.sv
72e31b133fb54e255f2ad83ab5e972e7c94643defe5034c303bee7d2e77ad912  rtl/plrx_config.sv
c775292baeca510502bc9a18d6b37e0d8bbcec0ed6863bad813e08fb8056a139  rtl/plrx_demapper.sv
8a53296fafdbcf8e282a9141b30b7bdfd66a7d78fa5d43053e206cb88ec1d85c  rtl/plrx_fc_decoder.sv
a4f31597bc33e7663542beeb9c2457a99b17fd35cfc57a24529b24251025462c  rtl/plrx_output.sv
a476449bf3b7ffbf365d640cc67556836d4cd85a9fa15e4caa7d3da5f8794c53  rtl/plrx_reset_sync.sv
f78ab37aa787ead726f21499e94e062d3695ecf96458cc4a38a6fe2e5ced775f  rtl/plrx_sync.sv
72dd0dfc2b08af40e9dea948be39f659ec2496460bdc40baf01aa1296f6f868a  rtl/plrx_traceback.sv
9ce2ad93e4abb5ee459a44ec356e4366e0decdf7f65a17c92569ebad46cd2ff6  rtl/plrx_viterbi.sv
71568992df3d985f0889a0b5850bb71e69f31355e17128276ed6275c68192145  rtl/sky130/plrx_clock_gate.sv
d4ba2282dfc098e2381d357d8f7730397f759b101dd5c8921e972a15bb1c05de  rtl/sky130/plrx_sram_2p.sv
156948a2645791303469c723c25889016616bec607a4e849087842a18b4cd1bc  rtl/sky130/plrx_sram_sp.sv
