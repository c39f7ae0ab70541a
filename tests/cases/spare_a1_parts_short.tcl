# An A1 part that asks for thirty flops beside the packer, more than the spares within 300 um of it.
set a1_parts {
  flags {
    hooks {u_stream.u_packer.first_push u_stream.u_packer.data_push u_stream.u_packer.null_push}
    cells {
      replay_q0 sdfxtp_1 replay_q1 sdfxtp_1 replay_q2 sdfxtp_1 replay_q3 sdfxtp_1 replay_q4 sdfxtp_1 replay_q5 sdfxtp_1 replay_q6 sdfxtp_1 replay_q7 sdfxtp_1 replay_q8 sdfxtp_1 replay_q9 sdfxtp_1 replay_q10 sdfxtp_1 replay_q11 sdfxtp_1 replay_q12 sdfxtp_1 replay_q13 sdfxtp_1 replay_q14 sdfxtp_1 replay_q15 sdfxtp_1 replay_q16 sdfxtp_1 replay_q17 sdfxtp_1 replay_q18 sdfxtp_1 replay_q19 sdfxtp_1 replay_q20 sdfxtp_1 replay_q21 sdfxtp_1 replay_q22 sdfxtp_1 replay_q23 sdfxtp_1 replay_q24 sdfxtp_1 replay_q25 sdfxtp_1 replay_q26 sdfxtp_1 replay_q27 sdfxtp_1 replay_q28 sdfxtp_1 replay_q29 sdfxtp_1
    }
  }
}
