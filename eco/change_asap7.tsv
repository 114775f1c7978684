# Revision B on the ASAP7 1.0 GHz layout: the clean-event flag and the event-step register on spare
# cells. Register outputs are QN only, so the true values are formed by spare inverters.
# gate		type	pins
valid		inv	A=pin:u_framer.input_valid*/QN
first		inv	A=pin:u_framer.input_first*/QN
open_first	nand2	A=pin:u_framer.event_open_q*/QN B=first	# event open, or not a first ring
valid_open	nand2	A=valid B=open_first
link_error	nor2	A=net:u_framer._0214_ B=net:u_framer._0195_	# a ring not linked, or past the ring count
error		nor2	A=valid_open B=link_error	# valid beat that breaks a framing rule
kept_clean	nor2	A=clean_flop.QN B=error
clean_n		aoi22	A1=valid A2=first B1=kept_clean B2=kept_clean
clean		inv	A=clean_n
clean_flop	flop	D=clean
last_valid	nor2	A=pin:u_framer.input_valid*/QN B=pin:u_framer.input_last*/QN
last_valid_n	inv	A=last_valid
step		aoi22	A1=clean_n A2=clean_n B1=last_valid_n B2=last_valid_n
step_flop	flop	D=step

# The event counter and its clock gate read the complement of control.first, which the step
# flop's QN replaces. The flag's scan link stays.
event_step	move	from=pin:u_framer.control[8]*/QN loads=*/*,!*/SI to=step_flop.QN
revision_metal	move	from=pin:u_regs.revision_bit[0].u_tie_pair.*.u_tie_low/L loads=*/* to=pin:u_regs.revision_bit[0].u_tie_pair.*.u_tie_high/H
