# name	file	text	replacement, with \n for a line break
id_version	rtl/common/psv_pkg.sv	ID_VERSION = 8'h02;	ID_VERSION = 8'h00;
fstatus_err_read	rtl/top/hub_ahb.sv	{28'd0, error_status, done_status,	{28'd0, 1'b0, done_status,
irq_enable_bit1_read	rtl/top/hub_ahb.sv	{30'd0, irq_enable_error, irq_enable_now}	{30'd0, 1'b0, irq_enable_now}
irq_enable_bit1_write	rtl/top/hub_ahb.sv	irq_enable_error <= hwdata[1];	irq_enable_error <= hwdata[0];
irq_enable_bit1_reset	rtl/top/hub_ahb.sv	      irq_enable_error <= 1'b0;\n	
err_set_stuck	rtl/top/hub_ahb.sv	error_status <= 1'b1;	error_status <= 1'b0;
err_set_late	rtl/top/hub_ahb.sv	if (state == ERROR_FIRST) begin\n      error_status	if (state == ERROR_LAST) begin\n      error_status
err_set_under_reset	rtl/top/hub_ahb.sv	if (state == ERROR_FIRST) begin\n      error_status	if (state == ERROR_FIRST && reset_n) begin\n      error_status
err_reset_lost	rtl/top/hub_ahb.sv	end else if (!reset_n) begin\n      error_status <= 1'b0;	end else if (1'b0) begin\n      error_status <= 1'b0;
err_clear_any_fstatus_write	rtl/top/hub_ahb.sv	core_address[0] && hwdata[3]	core_address[0]
err_clear_any_fabric_write	rtl/top/hub_ahb.sv	core_address[0] && hwdata[3]	hwdata[3]
err_clear_bit2	rtl/top/hub_ahb.sv	core_address[0] && hwdata[3]	core_address[0] && hwdata[2]
hirq_err_enable_bit0	rtl/top/hub_ahb.sv	(irq_enable_error && error_status)	(irq_enable && error_status)
hirq_err_unmasked	rtl/top/hub_ahb.sv	(irq_enable_error && error_status)	(error_status)
hirq_or_and	rtl/top/hub_ahb.sv	(irq_enable && done_status) || (irq_enable_error	(irq_enable && done_status) && (irq_enable_error
clamps_write_dropped	rtl/top/hub_registers.sv	if (access && hit_view && !local_error) begin	if (access && hit_view && !local_error && !(access_write && view_word == 5'(CFG_CLAMPS))) begin
clamps_write_while_busy	rtl/top/hub_registers.sv	if (access && hit_view && !local_error) begin	if (access && hit_view) begin
clamps_clear_on_read	rtl/warp/warp_config.sv	(access && write && address == 5'd19)	(access && address == 5'd19)
clamps_clear_any_word	rtl/warp/warp_config.sv	(access && write && address == 5'd19)	(access && write)
clamps_clear_word_18	rtl/warp/warp_config.sv	(access && write && address == 5'd19)	(access && write && address == 5'd18)
clamps_no_clear	rtl/warp/warp_config.sv	(access && write && address == 5'd19)	1'b0
clamps_hold_low	rtl/warp/warp_config.sv	clamps != 16'hFFFF	clamps != 16'hFFFE
clamps_wrap	rtl/warp/warp_config.sv	clamp_count && clamps != 16'hFFFF	clamp_count
clamps_count_always	rtl/warp/warp_config.sv	clamp_count && clamps != 16'hFFFF	clamps != 16'hFFFF
clamps_count_wins	rtl/warp/warp_config.sv	(access && write && address == 5'd19)	(access && write && address == 5'd19 && !clamp_count)
