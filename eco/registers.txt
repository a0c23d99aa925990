# Register pins whose next state or enable the patch changes
u_slot_control.next_sequence[0]$_DFF_P_ D
u_slot_control.next_sequence[1]$_DFF_P_ D
u_slot_control.next_sequence[2]$_DFF_P_ D
u_slot_control.next_sequence[3]$_DFF_P_ D
u_slot_control.next_sequence[4]$_DFF_P_ D
u_slot_control.next_sequence[5]$_DFF_P_ D
u_slot_control.next_sequence[6]$_DFF_P_ D
u_slot_control.next_sequence[7]$_DFF_P_ D
u_slot_control.next_sequence[8]$_DFF_P_ D
u_slot_control.next_sequence[9]$_DFF_P_ D
u_slot_control.next_sequence[10]$_DFF_P_ D
u_slot_control.next_sequence[11]$_DFF_P_ D
u_slot_control.next_sequence[12]$_DFF_P_ D
u_slot_control.next_sequence[13]$_DFF_P_ D
u_slot_control.next_sequence[14]$_DFF_P_ D
u_slot_control.next_sequence[15]$_DFF_P_ D
u_slot_control.u_counter_gate.icg ENA
