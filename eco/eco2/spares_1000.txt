# Spares taken by eco/eco2/spare_map.py (grade 1000), DEF digest 377a8800
type   cluster  spare                 new name
INV    c29      spare_c29_inv_0       eco2_c29_inv_0
OA332  c29      spare_c29_oa332_0     eco2_c29_oa332_0
NOR2   c29      spare_c29_nor2_0      eco2_c29_nor2_0
INV    c29      spare_c29_inv_1       eco2_c29_inv_1
OA332  c05      spare_c05_oa332_0     eco2_c05_oa332_0
NOR2   c05      spare_c05_nor2_0      eco2_c05_nor2_0
INV    c05      spare_c05_inv_0       eco2_c05_inv_0
OA332  c25      spare_c25_oa332_0     eco2_c25_oa332_0
NOR2   c25      spare_c25_nor2_0      eco2_c25_nor2_0
INV    c05      spare_c05_inv_1       eco2_c05_inv_1
OA332  c35      spare_c35_oa332_0     eco2_c35_oa332_0
NOR2   c35      spare_c35_nor2_0      eco2_c35_nor2_0
XOR2   c05      spare_c05_xor2_0      eco2_c05_xor2_0
INV    c25      spare_c25_inv_0       eco2_c25_inv_0
INV    c25      spare_c25_inv_1       eco2_c25_inv_1
AO32   c05      spare_c05_ao32_0      eco2_c05_ao32_0
OA332  c24      spare_c24_oa332_0     eco2_c24_oa332_0
SDFH   c29      spare_c29_sdfh_0      u_demux.header_blend$_SDFFE_PP0P_
SDFH   c29      spare_c29_sdfh_1      u_merge.queue_blend\[0\]$_SDFFE_PP0P_
SDFH   c05      spare_c05_sdfh_0      u_merge.queue_blend\[1\]$_SDFFE_PP0P_
SDFH   c05      spare_c05_sdfh_1      u_merge.queue_blend\[2\]$_SDFFE_PP0P_
BUF    c05      spare_c05_buf_0       eco2_c05_buf_0
# 22 taken, 682 spare cells left (tie cells included)
