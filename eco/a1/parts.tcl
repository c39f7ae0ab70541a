# logic that revision A1 adds, by the part of the design that it joins
# Every cell is a spare of the named type. The hooks are nets of the A0 netlist that the part reads or
# cuts at their driver; their cells mark where the part's spares must stand. A part that needs flops gets
# a group of its own beside its hooks, and a part of gates alone takes them from the nearest groups.
# The grant and the entry bits' gates take over every load of a cut net, which A0's repair may have
# buffered or spread over the FIFO's entries, so they are larger than the other spares.
set a1_parts {
  port {
    hooks {ls_request dmem_in_valid}
    cells {
      lost_q0 sdfxtp_1 lost_q1 sdfxtp_1
      request_n inv_1 full_n nand3_1 squash nor2_1 grant nor2_4
      count_n nand3_1 next0 nor2_1 same xnor2_1 next1 nor2_1
    }
  }
  squash {
    hooks {u_seq.squash}
    cells {merge_n nor2_1 merge inv_1}
  }
  flags {
    hooks {
      u_stream.u_packer.first_push u_stream.u_packer.data_push u_stream.u_packer.null_push
      u_stream.out_entry[16] u_stream.out_entry[17] u_stream.out_entry[18] u_stream.out_entry[19]
      u_stream.out_entry[20] u_stream.out_entry[21] u_stream.out_entry[56]
    }
    cells {
      replay_q0 sdfxtp_1 replay_q1 sdfxtp_1 replay_q2 sdfxtp_1
      replay_q3 sdfxtp_1 replay_q4 sdfxtp_1 replay_q5 sdfxtp_1
      clear_n nand2_1 reset inv_1 thread0_n inv_1 thread1_n inv_1 thread2_n inv_1
      set0_n nand4_1 set1_n nand4_1 set2_n nand4_1 set3_n nand4_1 set4_n nand4_1 set5_n nand4_1
      hold0_n nand2_1 hold1_n nand2_1 hold2_n nand2_1 hold3_n nand2_1 hold4_n nand2_1 hold5_n nand2_1
      next0 a21oi_1 next1 a21oi_1 next2 a21oi_1 next3 a21oi_1 next4 a21oi_1 next5 a21oi_1
      status nor3_1
      flag0 a21o_2 flag1 a21o_2 flag2 a21o_2 flag3 a21o_2 flag4 a21o_2 flag5 a21o_2 revision a21o_2
    }
  }
}
