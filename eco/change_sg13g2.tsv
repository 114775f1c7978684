# Revision B on the IHP layout: the clean-event flag and the event-step register on spare cells.
# The first-ring, last-ring and framing-error terms are the next values of control.first,
# control.last and frame_error_step, taken from those flops' D pins. Each flop's Q carries its
# scan link, and Q_N is free.
# gate		type	pins
clean_kept	nor2	A=clean_flop.Q_N B=pin:u_framer.frame_error_step*/D
clean_n		nor2	A=pin:u_framer.control[8]*/D B=clean_kept
clean		inv	A=clean_n
clean_flop	flop	D=clean
step_n		nand2	A=pin:u_framer.control[7]*/D B=clean
step		inv	A=step_n
step_flop	flop	D=step
step_live	nor2	A=step_flop.Q_N B=pin:rebuffer9755/A	# the step outside reset, as _1410_ forms it for control.first

# The event counter and its clock gate read control.first, directly and through the buffer
# rebuffer10969, which the step flop's Q replaces. One counter term reads control.first outside
# reset through _1410_, which step_live replaces. The sort network's first flag and the scan
# links stay. The reset term of step_live is taken ahead of rebuffer9755, whose output
# already drives the library's limit of 8 inputs.
event_step	move	from=pin:u_framer.control[8]*/Q loads=remap14686/A to=step_flop.Q
event_step_buffered	move	from=pin:rebuffer10969/X loads=u_regs._3670_/A2,u_regs._3671_/A2,u_regs.u_event_count_clock_gate._02_/A to=step_flop.Q
event_step_live	move	from=pin:_1410_/X loads=u_regs._3669_/A2 to=step_live
revision_metal	move	from=pin:u_regs.revision_bit[0].u_tie_pair.*.u_tie_low/L_LO loads=*/* to=pin:u_regs.revision_bit[0].u_tie_pair.*.u_tie_high/L_HI
