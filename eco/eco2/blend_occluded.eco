# ============================================================================
# blend_occluded.eco  ECO 2 as spare gates between registers
# ============================================================================

# Taps. An enable is the ENA net of the clock gate that clocks the
# register; an output is the register's value, whose flop drives it
# inverted from QN; data is the net at a gated register's D pin.
signal en_header  enable u_demux.header_long
signal en_queue0  enable u_merge.queue_long[0]
signal en_queue1  enable u_merge.queue_long[1]
signal en_queue2  enable u_merge.queue_long[2]
signal bit49      output u_demux.head_data[49]
signal rst_n      output rst_n_q
signal head0      output u_merge.queue_head[0]
signal head1      output u_merge.queue_head[1]
signal occluded   data   u_merge.occluded_1

# Header flag: header_blend <= reset ? 0 : en ? bit49 : header_blend.
# m = en ? ~bit49 : ~header_blend, and D = ~(reset | m). The block's reset
# is ~rst_n_q, the QN of the sync chain's last flop.
group u_demux.header_long u_demux.head_data[49]
gate enb_header    INV   A=en_header
gate hold_header   OA332 A1=enb_header A2=~bit49 A3=0 B1=en_header B2=~header_blend B3=0 C1=1 C2=1
gate next_header   NOR2  A=~rst_n B=hold_header
flop header_blend  u_demux.header_blend D=next_header

# Queue flags: queue_blend[i] <= reset ? 0 : en_i ? header_blend : queue_blend[i]
group u_merge.queue_long[0] header_blend
gate enb_queue0    INV   A=en_queue0
gate hold_queue0   OA332 A1=enb_queue0 A2=~header_blend A3=0 B1=en_queue0 B2=~queue_blend0 B3=0 C1=1 C2=1
gate next_queue0   NOR2  A=~rst_n B=hold_queue0
flop queue_blend0  u_merge.queue_blend[0] D=next_queue0

group u_merge.queue_long[1] header_blend
gate enb_queue1    INV   A=en_queue1
gate hold_queue1   OA332 A1=enb_queue1 A2=~header_blend A3=0 B1=en_queue1 B2=~queue_blend1 B3=0 C1=1 C2=1
gate next_queue1   NOR2  A=~rst_n B=hold_queue1
flop queue_blend1  u_merge.queue_blend[1] D=next_queue1

group u_merge.queue_long[2] header_blend
gate enb_queue2    INV   A=en_queue2
gate hold_queue2   OA332 A1=enb_queue2 A2=~header_blend A3=0 B1=en_queue2 B2=~queue_blend2 B3=0 C1=1 C2=1
gate next_queue2   NOR2  A=~rst_n B=hold_queue2
flop queue_blend2  u_merge.queue_blend[2] D=next_queue2

# Gate on the occlusion flag at the merge's first stage. The read select
# follows current_long: head 1 reads entry 1, head 2 entry 2, heads 0 and
# 3 entry 0, so x = head0 ^ head1 picks between entry 0 and the others.
group u_merge.occluded_1 u_merge.queue_head[0] u_merge.queue_head[1]
gate head_odd      XOR2  A=~head0 B=~head1
gate head_even     INV   A=head_odd
gate head0_true    INV   A=~head0
gate pick_later    AO32  A1=head0_true A2=~queue_blend1 A3=1 B1=~head0 B2=~queue_blend2
gate occluded_kept OA332 A1=head_even A2=pick_later A3=0 B1=head_odd B2=~queue_blend0 B3=0 C1=occluded C2=0
drive u_merge.occluded_1/D occluded_kept
