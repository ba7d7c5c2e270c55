# id	file	occurrence	original line	replacement line	what it breaks
set_wrong_word	top/marne_apb.v	1	assign set_register      = (word == 10'h00C);	assign set_register      = (word == 10'h00D);	IRQ_SET decoded one word up, 0x030 ends with pslverr
set_error_kept	top/marne_apb.v	1	pslverr <= refused && !set_register;	pslverr <= refused;	IRQ_SET accesses end with pslverr
set_read_data	top/marne_apb.v	1	prdata  <= (refused || pwrite) ? 32'd0 : local_value;	prdata  <= pwrite ? 32'd0 : local_value;	IRQ_SET and unmapped reads return the ID
set_no_strobe	top/marne_apb.v	1	assign set_write    = state == STATE_IDLE && start && pwrite && set_register && pstrb[0];	assign set_write    = state == STATE_IDLE && start && pwrite && set_register;	IRQ_SET acts without pstrb[0]
set_off	top/marne_apb.v	1	assign set_write    = state == STATE_IDLE && start && pwrite && set_register && pstrb[0];	assign set_write    = 1'b0;	IRQ_SET does nothing
set_bit0_lost	top/marne_apb.v	1	if (bank_done_rise || (set_write && pwdata[0])) begin	if (bank_done_rise) begin	IRQ_SET never sets BANK_DONE
set_bit1_lost	top/marne_apb.v	1	if (discard_rise || (set_write && pwdata[1])) begin	if (discard_rise) begin	IRQ_SET never sets DISCARD
set_bit0_from_bit1	top/marne_apb.v	1	if (bank_done_rise || (set_write && pwdata[0])) begin	if (bank_done_rise || (set_write && pwdata[1])) begin	BANK_DONE set from pwdata[1]
set_bit1_from_bit0	top/marne_apb.v	1	if (discard_rise || (set_write && pwdata[1])) begin	if (discard_rise || (set_write && pwdata[0])) begin	DISCARD set from pwdata[0]
set_bit0_any	top/marne_apb.v	1	if (bank_done_rise || (set_write && pwdata[0])) begin	if (bank_done_rise || set_write) begin	BANK_DONE set by any IRQ_SET write
set_hides_done	top/marne_apb.v	1	if (bank_done_rise || (set_write && pwdata[0])) begin	if (set_write ? pwdata[0] : bank_done_rise) begin	a bank done lost under an IRQ_SET write in its cycle
set_hides_discard	top/marne_apb.v	1	if (discard_rise || (set_write && pwdata[1])) begin	if (set_write ? pwdata[1] : discard_rise) begin	a discard lost under an IRQ_SET write in its cycle
set_zero_clears	top/marne_apb.v	1	end else if (status_write && pwdata[0]) begin	end else if ((status_write && pwdata[0]) || (set_write && !pwdata[0])) begin	IRQ_SET clears BANK_DONE written with 0
set_zero_clears_discard	top/marne_apb.v	1	end else if (status_write && pwdata[1]) begin	end else if ((status_write && pwdata[1]) || (set_write && !pwdata[1])) begin	IRQ_SET clears DISCARD written with 0
set_in_reset	top/marne_apb.v	2	if (!preset_n) begin	if (!preset_n && !set_write) begin	an IRQ_SET write held in presetn keeps IRQ_ENABLE and irq from their reset
revision_base	top/marne_revision.v	1	assign revision[0] = high_0;	assign revision[0] = low_0;	REVISION reads the base's 0x00
