# Revision B on the ASAP7 1.0 GHz layout: the clean-event flag and the event-step register on spare
# cells. The first-ring, last-ring and framing-error terms are the next values of control.first,
# control.last and frame_error_step, taken from those flops' D pins. Flops have QN only.
# gate		type	pins
clean_kept	nor2	A=clean_flop.QN B=pin:u_framer.frame_error_step*/D
clean_n		nor2	A=pin:u_framer.control[8]*/D B=clean_kept
clean		inv	A=clean_n
clean_flop	flop	D=clean
step_n		nand2	A=pin:u_framer.control[7]*/D B=clean
step		inv	A=step_n
step_flop	flop	D=step
step_live	nor2	A=step_flop.QN B=pin:_2424_/B	# the step outside reset, as _2424_ forms it for control.first

# The event counter and its clock gate read the complement of control.first, which the step
# flop's QN replaces, and one counter term reads control.first outside reset through _2424_,
# which step_live replaces. The sort network's first flag and the scan link stay.
event_step	move	from=pin:u_framer.control[8]*/QN loads=remap1995/B,u_regs._3146_/A,u_regs._3147_/A3,u_regs.u_event_count_clock_gate._02_/B to=step_flop.QN
event_step_live	move	from=pin:_2424_/Y loads=u_regs._3147_/B2 to=step_live
revision_metal	move	from=pin:u_regs.revision_bit[0].u_tie_pair.*.u_tie_low/L loads=*/* to=pin:u_regs.revision_bit[0].u_tie_pair.*.u_tie_high/H
