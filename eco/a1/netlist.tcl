# the A1 change as edits of the A0 netlist, one line a mapped cell of parts.tcl
# Each line gives the part, the cell, the net that it drives and its input pins with their nets. A net
# named @part.cell is the output of that mapped cell, and a flop keeps its own output net (-). A cut net
# loses its A0 driver to a new net of the second name, and the mapped cell that drives the first name
# takes over its loads. A group's reserve cell is named as part.reserve_type.
# The weak single-stage cells must not drive far: the port group's reserve NOR2 repeats ls_squash, so that
# the grant on the port-0 path drives its own alone, and its reserve inverter carries that copy to the
# flag decoders and the squash term, each through a reserve gate wired as an inverter. The flags group's
# reserve inverter and NAND2 buffer the status select for its seven loads.
set a1_cuts {
  ls_request ls_request_a0
  u_seq.squash u_seq.squash_a0
  u_stream.out_entry[16] u_stream.out_entry_a0[16]
  u_stream.out_entry[17] u_stream.out_entry_a0[17]
  u_stream.out_entry[18] u_stream.out_entry_a0[18]
  u_stream.out_entry[19] u_stream.out_entry_a0[19]
  u_stream.out_entry[20] u_stream.out_entry_a0[20]
  u_stream.out_entry[21] u_stream.out_entry_a0[21]
  u_stream.out_entry[56] u_stream.out_entry_a0[56]
}

# A0 nets that A1 reads, each taken from the copy in its buffer tree nearest the reading spare
set a1_reads {
  core_rst_q dmem_in_valid u_seq.ex1_thread[0] u_seq.ex1_thread[1] u_seq.ex1_thread[2]
  u_stream.u_packer.first_push u_stream.u_packer.status_q u_stream.u_packer.data_push
  u_stream.u_packer.null_push
}

set a1_edits {
  {port lost_q0 - {D @port.next0}}
  {port lost_q1 - {D @port.next1}}
  {port request_n a1_request_n {A ls_request_a0}}
  {port full_n a1_full_n {A @port.lost_q1 B @port.lost_q0 C dmem_in_valid}}
  {port squash ls_squash {A a1_full_n B a1_request_n}}
  {port grant ls_request {A ls_squash B a1_request_n}}
  {port count_n a1_count_n {A dmem_in_valid B ls_request C core_rst_q}}
  {port next0 a1_lost_next0 {A a1_count_n B @port.lost_q0}}
  {port same a1_lost_same {A @port.lost_q1 B @port.lost_q0}}
  {port next1 a1_lost_next1 {A a1_count_n B a1_lost_same}}
  {port reserve_nor2 ls_squash_copy {A a1_full_n B a1_request_n}}
  {port reserve_inv a1_squash_far_n {A ls_squash_copy}}
  {port reserve_nand2 ls_squash_near {A a1_squash_far_n B a1_squash_far_n}}
  {flags reserve_nor2 ls_squash_flags {A a1_squash_far_n B a1_squash_far_n}}
  {squash merge_n a1_squash_n {A u_seq.squash_a0 B ls_squash_near}}
  {squash merge u_seq.squash {A a1_squash_n}}
  {flags clear_n a1_clear_n {A u_stream.u_packer.first_push B u_stream.u_packer.status_q}}
  {flags reset a1_core_rst {A core_rst_q}}
  {flags thread0_n a1_thread_n[0] {A u_seq.ex1_thread[0]}}
  {flags thread1_n a1_thread_n[1] {A u_seq.ex1_thread[1]}}
  {flags thread2_n a1_thread_n[2] {A u_seq.ex1_thread[2]}}
  {flags set0_n a1_set_n[0] {A ls_squash_flags B a1_thread_n[2] C a1_thread_n[1] D a1_thread_n[0]}}
  {flags set1_n a1_set_n[1] {A ls_squash_flags B a1_thread_n[2] C a1_thread_n[1] D u_seq.ex1_thread[0]}}
  {flags set2_n a1_set_n[2] {A ls_squash_flags B a1_thread_n[2] C u_seq.ex1_thread[1] D a1_thread_n[0]}}
  {flags set3_n a1_set_n[3] {A ls_squash_flags B a1_thread_n[2] C u_seq.ex1_thread[1] D u_seq.ex1_thread[0]}}
  {flags set4_n a1_set_n[4] {A ls_squash_flags B u_seq.ex1_thread[2] C a1_thread_n[1] D a1_thread_n[0]}}
  {flags set5_n a1_set_n[5] {A ls_squash_flags B u_seq.ex1_thread[2] C a1_thread_n[1] D u_seq.ex1_thread[0]}}
  {flags hold0_n a1_hold_n[0] {A @flags.replay_q0 B a1_clear_n}}
  {flags hold1_n a1_hold_n[1] {A @flags.replay_q1 B a1_clear_n}}
  {flags hold2_n a1_hold_n[2] {A @flags.replay_q2 B a1_clear_n}}
  {flags hold3_n a1_hold_n[3] {A @flags.replay_q3 B a1_clear_n}}
  {flags hold4_n a1_hold_n[4] {A @flags.replay_q4 B a1_clear_n}}
  {flags hold5_n a1_hold_n[5] {A @flags.replay_q5 B a1_clear_n}}
  {flags next0 a1_replay_next[0] {A1 a1_set_n[0] A2 a1_hold_n[0] B1 a1_core_rst}}
  {flags next1 a1_replay_next[1] {A1 a1_set_n[1] A2 a1_hold_n[1] B1 a1_core_rst}}
  {flags next2 a1_replay_next[2] {A1 a1_set_n[2] A2 a1_hold_n[2] B1 a1_core_rst}}
  {flags next3 a1_replay_next[3] {A1 a1_set_n[3] A2 a1_hold_n[3] B1 a1_core_rst}}
  {flags next4 a1_replay_next[4] {A1 a1_set_n[4] A2 a1_hold_n[4] B1 a1_core_rst}}
  {flags next5 a1_replay_next[5] {A1 a1_set_n[5] A2 a1_hold_n[5] B1 a1_core_rst}}
  {flags replay_q0 - {D a1_replay_next[0]}}
  {flags replay_q1 - {D a1_replay_next[1]}}
  {flags replay_q2 - {D a1_replay_next[2]}}
  {flags replay_q3 - {D a1_replay_next[3]}}
  {flags replay_q4 - {D a1_replay_next[4]}}
  {flags replay_q5 - {D a1_replay_next[5]}}
  {flags status a1_status_raw {A a1_clear_n B u_stream.u_packer.data_push C u_stream.u_packer.null_push}}
  {flags reserve_inv a1_status_n {A a1_status_raw}}
  {flags reserve_nand2 a1_status {A a1_status_n B a1_status_n}}
  {flags flag0 u_stream.out_entry[16] {A1 a1_status A2 @flags.replay_q0 B1 u_stream.out_entry_a0[16]}}
  {flags flag1 u_stream.out_entry[17] {A1 a1_status A2 @flags.replay_q1 B1 u_stream.out_entry_a0[17]}}
  {flags flag2 u_stream.out_entry[18] {A1 a1_status A2 @flags.replay_q2 B1 u_stream.out_entry_a0[18]}}
  {flags flag3 u_stream.out_entry[19] {A1 a1_status A2 @flags.replay_q3 B1 u_stream.out_entry_a0[19]}}
  {flags flag4 u_stream.out_entry[20] {A1 a1_status A2 @flags.replay_q4 B1 u_stream.out_entry_a0[20]}}
  {flags flag5 u_stream.out_entry[21] {A1 a1_status A2 @flags.replay_q5 B1 u_stream.out_entry_a0[21]}}
  {flags revision u_stream.out_entry[56] {A1 a1_status A2 @flags.tie_high B1 u_stream.out_entry_a0[56]}}
}
