# registers of release 1.1 whose next state changes, and the cells put in front of them
u_eq_core.u_sequencer.symbol_beat[58]   tie       training
u_eq_core.u_sequencer.status_beat[*]    gate      sg13g2_or2_1 A=old B=status_value[*]
u_eq_core.u_scalar.feedback_q[*]        gate      sg13g2_mux2_1 A0=old A1=feedback[*] S=training near=feedback
u_eq_core.u_scalar.g_scalar[*].word[*]  converge  2 training error[*2] u_eq_core.u_scalar.second_from_slice$_DFF_PP0_
