# STATUS.STRAY_FILL from the spare cells of release 1.1
#
# Read by scripts/eco_spares.py, which finds each signal in the routed 1.1
# database, takes the spares from the two groups, writes the edits and
# proves the changed registers against the synthesized 1.2 netlist.
#
# The fill group lies beside the fill port's registers, the register group
# beside the register file. Each group has one flop: the fill transfer's
# register goes in the first, STRAY_FILL in the second.
group fill near u_leaf_path.landed_q
group register near u_reg_file.error_flag_q

# Register port terms
define address bits('u_reg_port.address_q', 8)
define core_reset_n reg('u_core_reset.stage2') | port('test_mode')
define access equals([reg('u_reg_port.state_q[0]'), reg('u_reg_port.state_q[1]')], 1) & reg('u_reg_port.u_request_sync.stage2') & core_reset_n
bias u_reg_port.address_q[7:0] 0x00 0x08 0x04 0x0C

# Leaf path claim of the landed fill
define landed_tag mux([reg('u_leaf_path.landed_buffer_q[0]'), reg('u_leaf_path.landed_buffer_q[1]')], [bits(f'u_leaf_path.g_buffer[{k}].tag', 6) for k in range(4)])
define claim_hit mux(landed_tag, [reg(f'u_leaf_path.record_valid_q[{(i >> 3) * 5 + (i & 7)}]') & reg(f'u_leaf_path.record_sent_q[{(i >> 3) * 5 + (i & 7)}]') if (i & 7) < 5 else 0 for i in range(64)])

# Signals of the fill group, each a net of M1 to M4 near the group
signal valid_n fill ~port('dram_fill_valid')
signal ready_n fill ~reg('u_leaf_path.fill_ready_q')
signal fetch_done_n fill ~reg('u_dram_end.fetch_done')
signal landed_n fill ~reg('u_leaf_path.landed_q')
signal no_claim fill ~claim_hit
signal fill_clock clock fill

# Signals of the register group
signal reset register ~core_reset_n
signal access register access
signal access_n register ~access
signal status_read register equals(address, 0x08)
signal id_read_n register ~equals(address, 0x00)
signal access_write register access & reg('u_reg_port.write_q')
signal write_data4_n register ~reg('u_reg_port.wdata_q[4]')
signal read_data4 pin u_reg_port.rdata_core_q[4] D
signal read_data5 pin u_reg_port.rdata_core_q[5] D
signal register_clock clock register

# A fill taken at the last edge that neither the sequencer landed nor a
# leaf record claimed sets the bit:
#   set = taken & !fetch_done & !(landed & claim_hit)
# The port's valid reaches the new register through four spare cells, since
# it comes almost straight from the port's buffer and missed hold at the
# fast corner by 21 ps; with three cells it passed by 1.3 ps. The AND-OR
# gate with all four inputs joined serves as the fourth buffer.
gate valid_n_buffered fill buf A=valid_n
gate valid_n_inverted fill nand2 A=valid_n_buffered B=valid_n_buffered
gate valid_n_later fill nand2 A=valid_n_inverted B=valid_n_inverted
gate valid_n_late fill ao22 A1=valid_n_later A2=valid_n_later B1=valid_n_later B2=valid_n_later
gate taken_d fill nor2 A=valid_n_late B=ready_n
flop taken_n fill D=taken_d CLK=fill_clock as=u_dram_end.fill_taken
gate unclaimed_n fill aoi22 A1=fetch_done_n A2=landed_n B1=fetch_done_n B2=no_claim
gate set fill nor2 A=taken_n B=unclaimed_n
gate set_n fill inv A=set

# Hold unless software writes 1 to bit 4, and clear in a core reset:
#   next = !reset & (set | stray & !(access & write & status & data4))
gate status_write_n register nand2 A=status_read B=access_write
gate stray register inv A=stray_n
gate hold_n fill oai22 A1=stray A2=stray B1=status_write_n B2=write_data4_n
gate stray_d register aoi22 A1=reset A2=reset B1=set_n B2=hold_n
flop stray_n register D=stray_d CLK=register_clock as=u_reg_file.stray_fill_q

# Read data bits 5 and 4: ID reads 0x1CC0_012x, STATUS bit 4 reads the bit
gate id_access register nor2 A=access_n B=id_read_n
gate read5 register ao22 A1=read_data5 A2=read_data5 B1=id_access B2=id_access
gate status_access_n register nand2 A=access B=status_read
gate read_data4_n register inv A=read_data4
gate read4 register oai22 A1=read_data4_n A2=id_access B1=status_access_n B2=stray_n
connect u_reg_port.rdata_core_q[5] D read5
connect u_reg_port.rdata_core_q[4] D read4
check u_reg_port.rdata_core_q[4]
check u_reg_port.rdata_core_q[5]
