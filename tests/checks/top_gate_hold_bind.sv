// Places the hold checks of the top's clock-gated registers in their modules.
bind top_servo top_servo_gate_hold u_gate_hold (.*);

bind top_servo_mult top_servo_mult_gate_hold u_gate_hold (.*);

bind top_regs top_regs_gate_hold u_gate_hold (.*);

bind top_ahb_core top_ahb_core_gate_hold u_gate_hold (.*);

bind top_ahb_fabric top_ahb_fabric_gate_hold u_gate_hold (.*);
