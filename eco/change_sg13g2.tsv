# Revision B on the IHP layout: the clean-event flag and the event-step register on spare
# cells, with the step on the step flop's Q, which also carries its scan link.
# gate		type	pins
frame_error	nor2	A=net:u_framer._0623_ B=net:u_framer._0624_	# a ring not linked or past the ring count, or a first ring in an open event
error_n		nand2	A=pin:u_framer.input_valid*/Q B=frame_error
clean_n		aoi22	A1=pin:u_framer.input_valid*/Q A2=pin:u_framer.input_first*/Q B1=clean_flop.Q B2=error_n
clean		inv	A=clean_n
clean_flop	flop	D=clean
last_valid_n	nand2	A=pin:u_framer.input_valid*/Q B=pin:u_framer.input_last*/Q
step		nor2	A=last_valid_n B=clean_n
step_flop	flop	D=step

# The event counter and its clock gate read control.first, which the step flop's Q replaces.
# The flag's scan link stays.
event_step	move	from=pin:u_framer.control[8]*/Q loads=*/*,!*/SCD to=step_flop.Q
revision_metal	move	from=pin:u_regs.revision_bit[0].u_tie_pair.*.u_tie_low/L_LO loads=*/* to=pin:u_regs.revision_bit[0].u_tie_pair.*.u_tie_high/L_HI
