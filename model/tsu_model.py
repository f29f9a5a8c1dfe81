import argparse
import sys

NS_PER_SEC = 1_000_000_000
FRAC_ONE = 1 << 32
MASK40 = (1 << 40) - 1
QUEUES = 32
QUEUE_IDS = 32
QUEUE_DEPTH = 34
RING_ENTRIES = 256
DROP_COUNT_MAX = 63
ID_VALUE = 0x5453_0002

RESET_STEP_NS = 1
RESET_STEP_FRAC = 0x2D2D2D2D


# SATURATION AND SIGN HELPERS

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# TIME VALUES
# A time is kept as (seconds, nanoseconds, fraction) with fraction in units of 2^-32 ns.

class Time:
    __slots__ = ("sec", "ns", "frac")

    def __init__(self, sec=0, ns=0, frac=0):
        self.sec = sec & ((1 << 48) - 1)
        self.ns = ns
        self.frac = frac

    def copy(self):
        return Time(self.sec, self.ns, self.frac)

    def units(self):
        """Whole time in 2^-32 ns units, for arithmetic."""
        return (self.sec * NS_PER_SEC + self.ns) * FRAC_ONE + self.frac

    @staticmethod
    def from_units(units):
        units %= (1 << 48) * NS_PER_SEC * FRAC_ONE
        total_ns, frac = divmod(units, FRAC_ONE)
        sec, ns = divmod(total_ns, NS_PER_SEC)
        return Time(sec, ns, frac)

    def deadline(self):
        """The 40-bit deadline view {seconds[9:0], nanoseconds[29:0]}."""
        return ((self.sec & 0x3FF) << 30) | self.ns

    def bus(self):
        """The 96-bit time bus and stamp format."""
        return (self.sec << 64) | (self.ns << 16) | (self.frac >> 16)

    def __eq__(self, other):
        return (self.sec, self.ns, self.frac) == (other.sec, other.ns, other.frac)

    def __repr__(self):
        return f"Time({self.sec}, {self.ns}, 0x{self.frac:08x})"


def add_compensation(time, comp):
    """Stamp = time + {nanoseconds[15:0], fraction[15:0]}, truncated to a 16-bit fraction."""
    comp_ns = (comp >> 16) & 0xFFFF
    comp_frac = comp & 0xFFFF
    frac16 = (time.frac >> 16) + comp_frac
    carry = frac16 >> 16
    frac16 &= 0xFFFF
    ns = time.ns + comp_ns + carry
    sec = time.sec
    if ns >= NS_PER_SEC:
        ns -= NS_PER_SEC
        sec += 1
    return Time(sec, ns, frac16 << 16)


# TIMER

class Timer:
    """The primary timer, one call to tick() per clk_core cycle."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.time = Time()
        self.step_ns = RESET_STEP_NS
        self.step_frac = RESET_STEP_FRAC
        self.weight = 0

    def step_units(self):
        return (self.step_ns << 32) | self.step_frac

    def tick(self, pulse=0, set_time=None, adjust_ns=None):
        """Advance one cycle. pulse is +1 (increment), -1 (decrement) or 0.

        SET replaces the step and wins over ADJUST; SET and ADJUST drop the pulse.
        """
        if set_time is not None:
            self.time = Time(set_time.sec, set_time.ns, 0)
            return
        operand = self.step_units()
        if adjust_ns is not None:
            pulse = 0
        if pulse > 0:
            operand += self.weight
        elif pulse < 0:
            operand -= self.weight
        fine = self.time.ns * FRAC_ONE + self.time.frac + operand
        sec = self.time.sec
        if adjust_ns is not None:
            fine += adjust_ns * FRAC_ONE
        while fine >= NS_PER_SEC * FRAC_ONE:
            fine -= NS_PER_SEC * FRAC_ONE
            sec += 1
        while fine < 0:
            fine += NS_PER_SEC * FRAC_ONE
            sec -= 1
        self.time = Time(sec, fine >> 32, fine & (FRAC_ONE - 1))

    def advance(self, cycles):
        """Advance many cycles with no pulses, in closed form."""
        self.time = Time.from_units(self.time.units() + cycles * self.step_units())


def time_after(start, cycles, step_units=(RESET_STEP_NS << 32) | RESET_STEP_FRAC):
    return Time.from_units(start.units() + cycles * step_units)


def cycles_from_ns(ns, step_units=(RESET_STEP_NS << 32) | RESET_STEP_FRAC):
    """Cycles since a time of zero whose timer shows the given nanoseconds, or None."""
    cycles = -(-(ns * FRAC_ONE) // step_units)
    if (cycles * step_units) >> 32 != ns:
        return None
    return cycles


# DEADLINES

def lateness(now40, deadline):
    return (now40 - deadline) & MASK40


def reached(now40, deadline):
    return (lateness(now40, deadline) >> 39) == 0


def becomes_overdue(now40, deadline):
    return (lateness(now40, deadline) >> 38) == 0b01


def earlier(a, b):
    """True when deadline a is before deadline b by the sign of the difference modulo 2^40."""
    return ((a - b) & MASK40) >> 39 == 1


def make_deadline(sec, ns):
    return ((sec & 0x3FF) << 30) | ns


# DESCRIPTOR AND RELEASE WORDS

def desc_word(queue, flags, handle, deadline):
    return (queue << 59) | (flags << 56) | (handle << 40) | (deadline & MASK40)


def release_word(flags, queue, handle):
    return (flags << 21) | (queue << 16) | handle


def completion_word(stamp, handle, queue, flags, status):
    return ((stamp.sec << 80) | (stamp.ns << 48) | ((stamp.frac >> 16) << 32)
            | (handle << 16) | (queue << 11) | (flags << 8) | status)


# QUEUES AND SCHEDULER

class Entry:
    __slots__ = ("queue", "flags", "handle", "deadline", "reached", "overdue")

    def __init__(self, queue, flags, handle, deadline):
        self.queue = queue
        self.flags = flags
        self.handle = handle
        self.deadline = deadline
        self.reached = False
        self.overdue = False

    def observe(self, now40):
        """Update the sticky bits against the time, as the head flops or the sweep do."""
        if reached(now40, self.deadline):
            self.reached = True
        if becomes_overdue(now40, self.deadline):
            self.overdue = True

    def release(self):
        return release_word(self.flags, self.queue, self.handle)


class PortScheduler:
    """Queues of one port at transaction level: enqueue, drop rules and selection order."""

    def __init__(self, queues=QUEUES):
        self.queues = queues
        self.fifo = [[] for _ in range(QUEUE_IDS)]
        self.enable = (1 << queues) - 1
        self.drops = 0

    def enqueue(self, word, now40=None):
        """Append a descriptor; now40 is the partition's time in the cycle of its transfer."""
        queue = (word >> 59) & 0x1F
        flags = (word >> 56) & 0x7
        handle = (word >> 40) & 0xFFFF
        deadline = word & MASK40
        if queue >= self.queues or len(self.fifo[queue]) >= QUEUE_DEPTH:
            self.drops += 1
            return False
        entry = Entry(queue, flags, handle, deadline)
        if now40 is not None:
            entry.observe(now40)
        self.fifo[queue].append(entry)
        return True

    def observe(self, now40):
        for fifo in self.fifo:
            for entry in fifo:
                entry.observe(now40)

    def eligible(self, now40):
        heads = []
        for queue in range(self.queues):
            if not (self.enable >> queue) & 1 or not self.fifo[queue]:
                continue
            head = self.fifo[queue][0]
            head.observe(now40)
            if head.reached:
                heads.append(head)
        return heads

    @staticmethod
    def better(a, b):
        """True when entry a wins over entry b in a selection round."""
        if a.overdue != b.overdue:
            return a.overdue
        if a.overdue:
            return a.queue < b.queue
        if a.deadline == b.deadline:
            return a.queue < b.queue
        return earlier(a.deadline, b.deadline)

    def select(self, now40):
        best = None
        for head in self.eligible(now40):
            if best is None or self.better(head, best):
                best = head
        return best

    def release(self, now40):
        best = self.select(now40)
        if best is None:
            return None
        self.fifo[best.queue].pop(0)
        return best

    def drain(self, now40):
        """Release everything eligible at one time, in order."""
        order = []
        while True:
            entry = self.release(now40)
            if entry is None:
                return order
            order.append(entry)


# COMPLETION RING

def drop_status(count):
    """Status byte: [7] some completion dropped, [6] 0, [5:0] the saturated drop count."""
    count = min(count, DROP_COUNT_MAX)
    return (0x80 if count else 0) | count


def fills_drop_count(id_value):
    """True for a part whose completions carry the drop count in status[5:0]."""
    return (id_value >> 16) == 0x5453 and (id_value & 0xFFFF) >= 2


class CompletionRing:
    def __init__(self):
        self.reset()

    def reset(self):
        """Core reset: the ring empties and the count clears, and what was lost is not counted."""
        self.entries = []
        self.drop_count = 0
        self.drops = 0

    def write(self, stamp, tag):
        flags = (tag >> 21) & 0x7
        queue = (tag >> 16) & 0x1F
        handle = tag & 0xFFFF
        if len(self.entries) >= RING_ENTRIES:
            self.drop_count = min(self.drop_count + 1, DROP_COUNT_MAX)
            self.drops += 1
            return False
        status = drop_status(self.drop_count)
        self.drop_count = 0
        self.entries.append(completion_word(stamp, handle, queue, flags, status))
        return True

    def read(self):
        return self.entries.pop(0) if self.entries else None


# DROP COUNTER

class DropCounter:
    def __init__(self):
        self.count = 0

    def cycle(self, pulse, clear):
        if clear:
            self.count = 1 if pulse else 0
        elif pulse:
            self.count = min(self.count + 1, 0xFFFF)


# SERVO

def time_difference(a_sec, a_ns, b_sec, b_ns):
    """a - b in ns from seconds[15:0] modulo 2^16 s, saturated to 32 bits."""
    dsec = signed(a_sec - b_sec, 16)
    return sat(dsec * NS_PER_SEC + a_ns - b_ns, 32)


class Servo:
    def __init__(self, shift=12):
        self.shift = shift
        self.kp = 0
        self.ki = 0
        self.enabled = True
        self.reset()

    def clear(self):
        """CTRL[3]: samples, integral, rate and phase; offset, delay, counts and ms are kept."""
        self.rx = []
        self.tx = []
        self.integral = 0
        self.rate = 0
        self.phase = 0

    def reset(self):
        self.clear()
        self.offset = 0
        self.delay = 0
        self.ms = None
        self.offsets = 0
        self.delays = 0

    def sample(self, kind, tag, sec, ns):
        if not self.enabled:
            return
        kept = self.tx if kind else self.rx
        kept.append((tag, sec & 0xFFFF, ns))
        if len(kept) > 4:
            kept.pop(0)

    @staticmethod
    def find(kept, tag):
        for sample in reversed(kept):
            if sample[0] == tag:
                return sample
        return None

    def parser(self, kind, tag, sec, ns, correction):
        if not self.enabled:
            return False
        corr = signed(correction >> 16, 48)
        if kind == 0:
            sample = self.find(self.rx, tag)
            if sample is None:
                return False
            self.ms = sat(time_difference(sample[1], sample[2], sec, ns) - corr, 32)
            self.offset = sat(self.ms - self.delay, 32)
            self.integral = sat(self.integral + self.offset, 32)
            self.rate = sat((self.kp * self.offset + self.ki * self.integral) >> self.shift, 17)
            self.offsets = (self.offsets + 1) & 0xFFFF
            return True
        sample = self.find(self.tx, tag)
        if sample is None:
            return False
        sm = sat(time_difference(sec, ns, sample[1], sample[2]) - corr, 32)
        if self.ms is not None:
            self.delay = (self.ms + sm) >> 1
            self.delays = (self.delays + 1) & 0xFFFF
        return True

    def pulse(self):
        """One cycle of steering: +1 increment, -1 decrement, 0 none."""
        if not self.enabled:
            return 0
        magnitude = min(abs(self.rate), 0xFFFF)
        self.phase += magnitude
        if self.phase >> 16:
            self.phase &= 0xFFFF
            return -1 if self.rate > 0 else 1
        return 0

    def pulses(self, cycles):
        """Pulse count and sign over many cycles, in closed form."""
        magnitude = min(abs(self.rate), 0xFFFF)
        total = self.phase + magnitude * cycles
        count = total >> 16
        self.phase = total & 0xFFFF
        return count, (-1 if self.rate > 0 else 1)


# CLOSED LOOP

def closed_loop(kp, ki, weight, interval, samples, offset_ns=1000.0, ppm=100.0,
                path_ns=200, shift=12, verbose=False):
    """Servo against an ideal master, per sample interval, in closed form between samples.

    The local timer runs ppm fast and offset_ns ahead. Each interval carries a Sync (origin
    record) and a Delay_Req with its response. Returns the offsets that the servo computed.
    """
    master_step = (RESET_STEP_NS << 32) | RESET_STEP_FRAC
    local_step = master_step + int(round(master_step * ppm * 1e-6))
    servo = Servo(shift)
    servo.kp = kp
    servo.ki = ki
    master = 10 * NS_PER_SEC * FRAC_ONE
    local = master + int(offset_ns * FRAC_ONE)
    path = path_ns * FRAC_ONE
    computed = []
    for index in range(samples):
        t1 = Time.from_units(master - path)
        t2 = Time.from_units(local)
        servo.sample(0, index & 0xFFFF, t2.sec, t2.ns)
        servo.parser(0, index & 0xFFFF, t1.sec, t1.ns, 0)
        computed.append(servo.offset)
        t3 = Time.from_units(local)
        t4 = Time.from_units(master + path)
        servo.sample(1, index & 0xFFFF, t3.sec, t3.ns)
        servo.parser(1, index & 0xFFFF, t4.sec, t4.ns, 0)
        count, sign = servo.pulses(interval)
        local += interval * local_step + sign * count * weight
        master += interval * master_step
        if verbose:
            print(f"{index:5d} offset {servo.offset:8d} delay {servo.delay:6d} rate {servo.rate:7d}"
                  f" true {(local - master) / FRAC_ONE:10.2f}")
    return computed


def settle_samples(offsets, bound):
    """First sample after which every computed offset stays within the bound."""
    last_out = -1
    for index, value in enumerate(offsets):
        if abs(value) > bound:
            last_out = index
    return last_out + 1


# SELF-TEST

def selftest():
    failures = []

    def check(name, condition):
        if not condition:
            failures.append(name)

    timer = Timer()
    for _ in range(17):
        timer.tick()
    check("seventeen reset steps", timer.time == Time(0, 19, FRAC_ONE - 3))
    check("closed form matches ticks", time_after(Time(), 17) == timer.time)
    for cycles in (0, 1, 5, 850, 123457):
        ns = time_after(Time(), cycles).ns + time_after(Time(), cycles).sec * NS_PER_SEC
        check(f"cycles from ns {cycles}", cycles_from_ns(ns) == cycles)

    timer.time = Time(5, NS_PER_SEC - 1, 0)
    timer.tick()
    check("nanosecond rollover", timer.time.sec == 6 and timer.time.ns == 0)
    timer.time = Time(6, 10, 0)
    timer.tick(adjust_ns=-20)
    check("adjust rolls back", timer.time.sec == 5 and timer.time.ns == NS_PER_SEC - 9)
    timer.tick(set_time=Time(100, 7, 0))
    check("set loads time", timer.time == Time(100, 7, 0))
    timer.weight = 1 << 24
    before = timer.time.units()
    timer.tick(pulse=1)
    check("increment pulse", timer.time.units() - before == timer.step_units() + (1 << 24))
    before = timer.time.units()
    timer.tick(pulse=-1, adjust_ns=0)
    check("pulse dropped in adjust", timer.time.units() - before == timer.step_units())

    stamp = add_compensation(Time(1, NS_PER_SEC - 1, 0xFFFF_0000), (2 << 16) | 1)
    check("compensation carries", stamp == Time(2, 2, 0))

    check("wrap order", earlier(make_deadline(1023, NS_PER_SEC - 100), make_deadline(1024, 50)))
    check("raw order is not used", make_deadline(1023, 0) > make_deadline(1024, 50))
    now = make_deadline(1024, 100)
    check("reached across wrap", reached(now, make_deadline(1023, NS_PER_SEC - 100)))
    check("future not reached", not reached(now, make_deadline(1024, 101)))
    check("overdue at 256 s", becomes_overdue(make_deadline(300, 0), make_deadline(44, 0)))
    check("not overdue at 255 s", not becomes_overdue(make_deadline(299, 0), make_deadline(44, 1)))

    port = PortScheduler()
    now = make_deadline(10, 1000)
    port.enqueue(desc_word(3, 0, 1, make_deadline(10, 500)))
    port.enqueue(desc_word(3, 0, 2, make_deadline(10, 100)))
    port.enqueue(desc_word(1, 0, 3, make_deadline(10, 500)))
    port.enqueue(desc_word(2, 0, 4, make_deadline(10, 200)))
    order = [entry.handle for entry in port.drain(now)]
    check("fifo and earliest first and tie", order == [4, 3, 1, 2])

    port = PortScheduler()
    for queue in range(QUEUE_IDS):
        port.enqueue(desc_word(queue, 0, queue, make_deadline(10, 300)))
    check("every queue number taken", port.drops == 0 and all(len(fifo) == 1 for fifo in port.fifo))
    order = [entry.handle for entry in port.drain(now)]
    check("tie order over all queues", order == list(range(QUEUE_IDS)))

    port = PortScheduler()
    port.enqueue(desc_word(24, 0, 240, make_deadline(10, 400)))
    port.enqueue(desc_word(31, 0, 310, make_deadline(10, 100)))
    port.enqueue(desc_word(31, 0, 311, make_deadline(10, 50)))
    port.enqueue(desc_word(27, 0, 270, make_deadline(10, 400)))
    port.enqueue(desc_word(30, 0, 300, make_deadline(10, 200)))
    order = [entry.handle for entry in port.drain(now)]
    check("upper queues in deadline and tie order", order == [310, 311, 300, 240, 270])

    for queue in (5, 31):
        port = PortScheduler()
        for handle in range(35):
            port.enqueue(desc_word(queue, 0, handle, 0))
        check(f"full queue {queue} drops the 35th", port.drops == 1 and len(port.fifo[queue]) == 34)
        check(f"full queue {queue} keeps its order",
              [entry.handle for entry in port.drain(now)] == list(range(34)))

    port = PortScheduler(queues=24)
    check("queue 24 of 24 dropped", not port.enqueue(desc_word(24, 0, 0, 0)) and port.drops == 1)
    check("queue 31 of 24 dropped", not port.enqueue(desc_word(31, 0, 0, 0)) and port.drops == 2)
    check("queue 23 of 24 taken", port.enqueue(desc_word(23, 0, 0, 0)) and port.drops == 2)

    port = PortScheduler()
    port.enqueue(desc_word(7, 0, 70, make_deadline(0, 1000)))
    port.observe(make_deadline(300, 0))
    port.enqueue(desc_word(0, 0, 1, make_deadline(559, 0)))
    port.observe(make_deadline(560, 0))
    order = [entry.handle for entry in port.drain(make_deadline(560, 0))]
    check("overdue first", order == [70, 1])

    port = PortScheduler()
    port.enqueue(desc_word(4, 0, 40, make_deadline(1, 0)))
    port.observe(make_deadline(1, 10))
    check("sticky reached survives 600 s", port.select(make_deadline(601, 10)).handle == 40)

    port = PortScheduler()
    now = make_deadline(400, 0)
    for handle in range(34):
        port.enqueue(desc_word(3, 0, 30 + handle, make_deadline(100, handle)), now)
        port.enqueue(desc_word(2, 0, handle, make_deadline(100, handle)), now)
    order = [entry.handle for entry in port.drain(make_deadline(656, 0))]
    check("bits from the transfer survive a 256 s jump", order == list(range(34)) + list(range(30, 64)))

    ring = CompletionRing()
    for index in range(258):
        ring.write(Time(0, index, 0), index)
    check("ring holds 256", len(ring.entries) == 256 and ring.drops == 2)
    ring.read()
    ring.write(Time(0, 999, 0), 999)
    check("status after two drops", ring.entries[-1] & 0xFF == 0x82)
    ring.read()
    ring.write(Time(0, 1000, 0), 1000)
    check("status clear next", ring.entries[-1] & 0xFF == 0)

    for dropped in (1, 62, 63, 64, 100):
        for index in range(dropped):
            check(f"drop {index} of {dropped}", not ring.write(Time(0, index, 0), index))
        ring.read()
        ring.write(Time(0, 2000, 0), 2000)
        expected = 0x80 | min(dropped, 63)
        check(f"status after {dropped} drops", ring.entries[-1] & 0xFF == expected)
        check(f"status 6 clear after {dropped} drops", not ring.entries[-1] & 0x40)
    check("drop status of none", drop_status(0) == 0)

    ring = CompletionRing()
    ring.write(Time(0, 1, 0), 1)
    check("first write after reset", ring.entries[-1] & 0xFF == 0)
    for index in range(RING_ENTRIES + 5):
        ring.write(Time(0, index, 0), index)
    ring.reset()
    ring.write(Time(0, 2, 0), 2)
    check("reset clears the count", ring.entries[-1] & 0xFF == 0 and len(ring.entries) == 1)

    ring = CompletionRing()
    for index in range(RING_ENTRIES + 3):
        ring.write(Time(0, index, 0), index)
    statuses = []
    for index in range(6):
        ring.read()
        ring.write(Time(0, index, 0), index)
        ring.write(Time(0, index, 0), index)
        statuses.append(ring.entries[-1] & 0xFF)
    check("drops between writes while draining", statuses == [0x83, 0x81, 0x81, 0x81, 0x81, 0x81])

    check("ID of this release", ID_VALUE == 0x5453_0002 and fills_drop_count(ID_VALUE))
    check("release 1.1 leaves the count out", not fills_drop_count(0x5453_0001))

    counter = DropCounter()
    for _ in range(70000):
        counter.cycle(1, 0)
    check("counter saturates", counter.count == 0xFFFF)
    counter.cycle(1, 1)
    check("clear with pulse leaves 1", counter.count == 1)
    counter.cycle(0, 1)
    check("clear alone", counter.count == 0)

    servo = Servo()
    servo.kp = 4096
    servo.sample(0, 9, 3, 1500)
    check("unmatched record ignored", not servo.parser(0, 8, 3, 1000, 0))
    servo.parser(0, 9, 3, 1000, 100 << 16)
    check("offset before delay", servo.offset == 400 and servo.rate == 400)
    servo.sample(1, 77, 3, 5000)
    servo.parser(1, 77, 3, 5200, 0)
    check("delay", servo.delay == 300 and servo.delays == 1)
    check("seconds wrap", time_difference(0, 5, 0xFFFF, NS_PER_SEC - 5) == 10)
    check("difference saturates", time_difference(10, 0, 0, 0) == (1 << 31) - 1)
    servo.rate = 0x8000
    check("pulse every second cycle", [servo.pulse() for _ in range(4)] == [0, -1, 0, -1])
    servo.sample(0, 5, 3, 1000)
    servo.sample(0, 5, 3, 2000)
    servo.parser(0, 5, 3, 0, 0)
    check("newer sample wins", servo.offset == 2000 - servo.delay)
    servo.enabled = False
    servo.sample(0, 6, 3, 1000)
    servo.enabled = True
    check("sample ignored while disabled", not servo.parser(0, 6, 3, 0, 0))
    servo.clear()
    check("clear keeps offset and delay", servo.delay == 300 and servo.rate == 0 and servo.rx == [])

    offsets = closed_loop(65535, 64, 1 << 24, 4096, 300)
    check("closed loop settles", settle_samples(offsets, 400) <= 260)

    for name in failures:
        print(f"FAIL {name}")
    print("selftest " + ("FAIL" if failures else "PASS"))
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--loop", nargs=4, type=int, metavar=("KP", "KI", "WEIGHT", "INTERVAL"))
    parser.add_argument("--samples", type=int, default=400)
    parser.add_argument("--bound", type=int, default=50)
    parser.add_argument("--shift", type=int, default=12)
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()
    if args.loop:
        kp, ki, weight, interval = args.loop
        offsets = closed_loop(kp, ki, weight, interval, args.samples, shift=args.shift,
                              verbose=args.verbose)
        settled = settle_samples(offsets, args.bound)
        print(f"settled within {args.bound} ns after {settled} samples"
              f" ({settled * interval} cycles); last offset {offsets[-1]}")
        return 0
    return selftest()


if __name__ == "__main__":
    sys.exit(main())
