import re

SERVO_GATES = ["u_match_gate", "u_diff_gate", "u_scale_gate", "u_corr_gate", "u_ms_gate", "u_sm_gate",
               "u_integral_gate", "u_rate_gate", "u_magnitude_gate", "u_phase_gate"]
MULT_GATES = ["u_operand_gate", "u_gain_gate", "u_acc_gate"]

# gates without a reset term, whose registers have no reset by design
NO_RESET = {"u_ahb.u_core.u_rdata_gate", "u_ahb.u_fabric.u_held_gate"}

HOLD_LINE = re.compile(
    r"GATE_HOLD gate=(?P<gate>\S+) reset=(?P<reset>[01]) total=(?P<total>\d+) checked=(?P<checked>\d+) "
    r"failed=(?P<failed>\d+) load=(?P<load>\d+) reset_cycles=(?P<reset_cycles>\d+) expected=(?P<expected>\d+)"
)
GATE_LINE = re.compile(r"CLOCK_GATE gate=(?P<gate>\S+) total=(?P<total>\d+) enabled=(?P<enabled>\d+)")


def top_gates():
    gates = [f"u_servo.{gate}" for gate in SERVO_GATES]
    for mult in ("u_mult_p", "u_mult_i"):
        gates += [f"u_servo.{mult}.{gate}" for gate in MULT_GATES]
    for port in range(4):
        gates += [f"u_regs.g_count[{port}].u_desc_gate", f"u_regs.g_count[{port}].u_cmpl_gate"]
    gates += ["u_regs.u_step_ns_gate", "u_regs.u_wr_addr_gate", "u_regs.u_rsp_gate", "u_ahb.u_core.u_access_gate", "u_ahb.u_core.u_rdata_gate",
              "u_ahb.u_fabric.u_phase_gate", "u_ahb.u_fabric.u_answer_gate", "u_ahb.u_fabric.u_held_gate"]
    return gates


def read_lines(path, prefix, pattern, faults):
    """Return {gate: fields} for the lines of one kind; faults get unparsed and repeated lines."""
    found = {}
    with open(path, errors="replace") as log:
        for number, text in enumerate(log, 1):
            text = text.rstrip("\n")
            if not text.startswith(prefix + " "):
                continue
            match = pattern.fullmatch(text)
            if not match:
                faults.append(f"FAULT line {number} does not parse: {text}")
                continue
            fields = match.groupdict()
            gate = fields.pop("gate")
            if gate in found:
                faults.append(f"FAULT {gate}: more than one {prefix} line")
                continue
            found[gate] = {key: int(value) for key, value in fields.items()}
    return found
