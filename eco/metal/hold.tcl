# HOLD at offset 0x034 on release 1.4's spares (Specification, Spare cells). Nets of the
# routed netlist are named by what they carry, and every change names the pins it moves.
# eco_gate NAME FUNCTION INPUTS LOADS ?NEAR?

# HOLD register, in the scan chain between serve_index[2] and serve_index[0]
eco_flop eco_hold_n spare_41_flop_9
eco_connect spare_41_flop_9 SE net3294
eco_connect spare_41_flop_9 SI _07222_
eco_connect {u_reg_cdc.serve_index[0]$_DFFE_PP_} SI eco_hold_n

# Write and read decode of index 13 (1101) from serve_index, whose QN pins hold the
# complements: _07223_ bit 3, _07222_ bit 2, _07220_ bit 0; _09622_ is bit 1
eco_gate eco_index_upper NOR2 {_07223_ _07222_} {}
eco_gate eco_index_lower NOR2 {_09622_ _07220_} {}
eco_gate eco_index_13_n NAND2 {eco_index_upper eco_index_lower} {}

# Load on a write serve (_22979_ serve, _09632_ serve_write), cleared by the core reset
# (net2227, a short copy of it); _07238_ is serve_data[0] complemented
eco_gate eco_serve_write_n NAND2 {_22979_ _09632_} {}
eco_gate eco_hold_write NOR2 {eco_index_13_n eco_serve_write_n} {}
eco_gate eco_hold_write_n INV {eco_hold_write} {}
eco_gate eco_hold_next_n AO22 {eco_hold_write _07238_ eco_hold_write_n eco_hold_n} {}
eco_gate eco_hold_d NOR2 {net2227 eco_hold_next_n} {{spare_41_flop_9 D}} {spare_41_flop_9}

# Read bit 0: the old select (_09630_ is its complement) or index 13 with hold
eco_gate eco_read_bit0 OAI21 {eco_index_13_n eco_hold_n _09630_} {{_24838_ A1}}

# APB decode: offset 0x034 is mapped and goes to the core. _09529_ is the old unmapped
# term and _09530_ the old refusal of a core access; both are cleared at 0x034, which
# needs paddr[11:6] 0 (_09527_ is their OR) and paddr[5:2] 1101 (net114 to net111).
eco_gate eco_address_low NOR2 {net112 _09527_} {}
eco_gate eco_address_low_n NAND2 {net111 eco_address_low} {}
eco_gate eco_address_high_n NAND2 {net114 net113} {}
eco_gate eco_address_13 NOR2 {eco_address_high_n eco_address_low_n} {}
eco_gate eco_mapped INV {_09529_} {}
eco_gate eco_unmapped NOR2 {eco_mapped eco_address_13} {{_24733_ C} {_24750_ A} {_38443_ A1}}
eco_gate eco_core_access INV {_09530_} {}
eco_gate eco_core_access_n NOR2 {eco_core_access eco_address_13} {{_24736_ A} {_24739_ B}}

# Hold to the delta queue and the event port, buffered at the register. The gates go
# beside their loads. Nets that run on M6 or M7 (the queue's empty flag and its
# complement, the core reset's long branch) keep every pin, so that those masks stay as
# they are.
eco_gate eco_hold_far_n BUF {eco_hold_n} {}
eco_gate eco_hold INV {eco_hold_far_n} {} {rebuffer3407}

# Delta queue. With hold the queue neither pops nor bypasses, the output register's load
# enable (remap4258, remap4663) stays low, and dl_valid's next state (_22977_) keeps only
# its kept term. The queue's pop (_25575_, remap4256) and enqueue (_37806_) take hold
# on their queue-empty pins (net999 is empty, _09636_ a copy, net1002 and net1001 the
# complement), since their other pins carry dl_ready's path to the fill count, the
# slowest in the queue. net3977 is a push or a queued delta, and net3256 dl_valid and
# not dl_ready (the output register kept).
eco_gate eco_empty_or_hold NAND2 {net1001 eco_hold_far_n} {{_25575_ A} {remap4256 A}} {_25575_ remap4256}
eco_gate eco_filled_or_hold NAND2 {_09636_ eco_hold_far_n} {{_37806_ A1}} {_37806_}
eco_gate eco_output_load AND2 {net3977 eco_hold_far_n} {{remap4258 B} {remap4663 B}} {remap4258 remap4663}
eco_gate eco_output_free INV {net3256} {} {rebuffer3407}
eco_gate eco_output_kept_or_open NAND2 {eco_output_free eco_hold} {} {rebuffer3407}
eco_gate eco_valid_next AND2 {_22977_ eco_output_kept_or_open} {{rebuffer3407 A}} {rebuffer3407}

# Event port: credits at most 9 while hold keeps the output register empty, by clearing
# the credits_used[0] complement (_07250_) in the at-most-10 term of ev_ready's next
# state unless dl_valid (net342) holds an offered delta
eco_gate eco_output_shut_n OR2 {eco_hold_far_n net342} {} {_37871_}
eco_gate eco_credits_low AND2 {_07250_ eco_output_shut_n} {{_37871_ A1}} {_37871_}
