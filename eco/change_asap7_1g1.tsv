# Revision B on the ASAP7 1.1 GHz layout: the clean-event flag and the event-step register on spare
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
step_true	inv	A=step_flop.QN	# the step itself, as _2229_ forms control.first

# Two counter terms read the complement of control.first, which the step flop's QN replaces.
# The counter's other terms and its clock gate read control.first through the inverter _2229_,
# which step_true replaces. The sort network's first flag and the scan link stay.
event_step	move	from=pin:u_framer.control[8]*/QN loads=remap2985/B,remap3578/C to=step_flop.QN
event_step_true	move	from=pin:_2229_/Y loads=u_regs._3164_/A2,u_regs._3165_/A,u_regs.u_event_count_clock_gate._02_/B to=step_true
revision_metal	move	from=pin:u_regs.revision_bit[0].u_tie_pair.*.u_tie_low/L loads=*/* to=pin:u_regs.revision_bit[0].u_tie_pair.*.u_tie_high/H
