#!/usr/bin/env python3
"""Reference model of the panel link: frame, echo rule, timestamps and delay arithmetic."""

import random
import sys

TIME_MASK = (1 << 48) - 1
WORD_MASK = (1 << 32) - 1
SEQ_MASK = (1 << 11) - 1
COUNT_MASK = (1 << 16) - 1

FRAME_NIBBLES = 32
PAYLOAD_NIBBLES = 30
FRAME_PERIOD = 64
CRC_POLY = 0x07
CRC_INIT = 0xFF

# T1 table depth; an echo is used only once this many frames have been sent
T1_ENTRIES = 4

# the counter reads T1 + T1_LEAD in the cycle the first nibble is on the pins
T1_LEAD = 2


# CRC-8, x^8 + x^2 + x + 1, MSB first, no reflection, no final XOR
def crc8_nibble(crc, nibble):
    for bit in (3, 2, 1, 0):
        feedback = ((crc >> 7) ^ (nibble >> bit)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc8(nibbles, crc=CRC_INIT):
    for nibble in nibbles:
        crc = crc8_nibble(crc, nibble)
    return crc


class Frame:
    """Frame fields; bit 127 is sent first and bits [7:0] hold the CRC."""

    FIELDS = ("tx_time", "echo_time", "seq", "echo_seq", "echo_valid", "spare")

    def __init__(self, tx_time=0, echo_time=0, seq=0, echo_seq=0, echo_valid=0, spare=0):
        self.tx_time = tx_time & TIME_MASK
        self.echo_time = echo_time & TIME_MASK
        self.seq = seq & SEQ_MASK
        self.echo_seq = echo_seq & SEQ_MASK
        self.echo_valid = echo_valid & 1
        self.spare = spare & 1

    # payload bit j is frame bit j + 8
    def payload(self):
        return ((self.tx_time << 72) | (self.echo_time << 24) | (self.seq << 13)
                | (self.echo_seq << 2) | (self.echo_valid << 1) | self.spare)

    def nibbles(self):
        payload = self.payload()
        body = [(payload >> (4 * (PAYLOAD_NIBBLES - 1 - i))) & 0xF for i in range(PAYLOAD_NIBBLES)]
        crc = crc8(body)
        return body + [crc >> 4, crc & 0xF]

    def bits(self):
        value = 0
        for nibble in self.nibbles():
            value = (value << 4) | nibble
        return value

    @classmethod
    def from_nibbles(cls, nibbles):
        """Decoded frame, or None when the length or the CRC is wrong."""
        if len(nibbles) != FRAME_NIBBLES or crc8(nibbles) != 0:
            return None
        payload = 0
        for nibble in nibbles[:PAYLOAD_NIBBLES]:
            payload = (payload << 4) | nibble
        return cls(payload >> 72, payload >> 24, payload >> 13, payload >> 2,
                   payload >> 1, payload)

    def __eq__(self, other):
        return all(getattr(self, name) == getattr(other, name) for name in self.FIELDS)

    def __repr__(self):
        return ("Frame(tx_time=%d, echo_time=%d, seq=%d, echo_seq=%d, echo_valid=%d, spare=%d)"
                % tuple(getattr(self, name) for name in self.FIELDS))


def delay_and_offset(t1, t2, t3, t4):
    """LINK_RTT = (T4-T1)-(T3-T2) and LINK_OFFSET = (T2-T1)-(T4-T3), low 32 bits."""
    forward = (t2 - t1) & WORD_MASK
    backward = (t4 - t3) & WORD_MASK
    return (forward + backward) & WORD_MASK, (forward - backward) & WORD_MASK


def signed32(value):
    return value - (1 << 32) if value & (1 << 31) else value


class LinkState:
    """Sequence, echo store, T1 table and results of one panel (smp side)."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.seq = 0
        self.echo = None
        self.table = [0] * T1_ENTRIES
        self.primed = False
        self.echo_seen = False
        self.rtt = 0
        self.offset = 0
        self.count = 0
        self.toggle = 0

    def next_frame(self, now):
        if self.echo is None:
            return Frame(now, 0, self.seq, 0, 0)
        echo_seq, echo_time = self.echo
        return Frame(now, echo_time, self.seq, echo_seq, 1)

    def stored_t1(self, frame):
        """T1 of the frame that this echo answers, or None."""
        if not frame.echo_valid or not self.primed:
            return None
        distance = (self.seq - frame.echo_seq) & SEQ_MASK
        if not 1 <= distance <= T1_ENTRIES:
            return None
        return self.table[frame.echo_seq % T1_ENTRIES]

    def step(self, load_time, received):
        """One smp cycle: an optional frame load at counter value load_time and an
        optional good frame (frame, t4). Both see the state from before the cycle.
        Returns the frame sent and the measurement (t1, t2, t3, t4), each or None."""
        sent = None if load_time is None else self.next_frame(load_time)
        measurement = None
        if received is not None:
            frame, t4 = received
            t1 = self.stored_t1(frame)
            if t1 is not None:
                measurement = (t1, frame.echo_time & WORD_MASK, frame.tx_time & WORD_MASK,
                               t4 & WORD_MASK)

        # echo rule: a good frame is echoed by the next frame loaded, and only by it
        if received is not None:
            frame, t4 = received
            self.echo = (frame.seq, t4)
            if frame.echo_valid:
                self.echo_seen = True
        elif sent is not None:
            self.echo = None

        if sent is not None:
            self.table[self.seq % T1_ENTRIES] = load_time & WORD_MASK
            if self.seq % T1_ENTRIES == T1_ENTRIES - 1:
                self.primed = True
            self.seq = (self.seq + 1) & SEQ_MASK
        return sent, measurement

    def publish(self, measurement):
        self.rtt, self.offset = delay_and_offset(*measurement)
        self.count = (self.count + 1) & COUNT_MASK
        self.toggle ^= 1


class Panel:
    """Register-level state of one link unit, both clock domains."""

    def __init__(self, name):
        self.name = name
        self.smp_chain = [0, 0, 0, 0]
        self.lrx_chain = [0, 0, 0, 0]
        self.link = LinkState()
        self.ltx_history = {}
        self.frames = []
        self.measurements = []
        self.echo_seen_times = []
        self.smp_clear()
        self.lrx_clear()

    def smp_clear(self):
        # a frame that a reset cuts short never reaches the peer whole
        if self.frames and 1 <= self.slot <= FRAME_NIBBLES:
            self.frames[-1]["cut"] = True
        self.link.reset()
        self.counter = 0
        self.slot = 0
        self.tx_nibbles = [0] * FRAME_NIBBLES
        self.ltx_data = 0
        self.ltx_frame = 0
        self.strobe_sync = [0, 0]
        self.arm = [0, 0, 0]
        self.strobe_prev = 0
        self.rx_time = 0
        self.rx_time_pending = 0
        self.req_sync = [0, 0]
        self.valid_sync = [0, 0]
        self.ack = 0
        self.captured = Frame()
        self.commit_pipe = [0, 0, 0]
        self.stage = None

    def lrx_clear(self):
        self.rx_data_pin = 0
        self.rx_frame_pin = 0
        self.rx_nibbles = []
        self.rx_clean = 0
        self.rx_req = 0
        self.rx_valid = 0
        self.rx_held = Frame()
        self.ack_sync = [0, 0]

    @staticmethod
    def _chain(chain, raw):
        """Reset synchronizer; returns True while the domain's registers are clear."""
        before = chain[3]
        chain[:] = [raw] + chain[:3]
        return before == 0 or chain[3] == 0

    def smp_edge(self, index, time, raw_reset, run, link_enable):
        if self._chain(self.smp_chain, raw_reset):
            self.smp_clear()
            self.ltx_history[index] = (0, 0)
            return

        armed = self.arm[2]
        strobe = self.strobe_sync[1]
        rise = armed and strobe and not self.strobe_prev
        request = self.req_sync[1]
        capture = armed and request != self.ack
        accept = self.commit_pipe[2] and self.valid_sync[1] and self.rx_time_pending
        load = self.slot == 0 and run and link_enable
        echo_seen = self.link.echo_seen

        # frame-level updates
        received = (self.captured, self.rx_time) if accept else None
        sent, measurement = self.link.step(self.counter if load else None, received)
        if self.stage is not None:
            self.link.publish(self.stage)
            self.measurements.append(dict(
                time=time, rtt=self.link.rtt, offset=self.link.offset,
                count=self.link.count, t1=self.stage[0], t2=self.stage[1],
                t3=self.stage[2], t4=self.stage[3]))
        self.stage = measurement
        if self.link.echo_seen and not echo_seen:
            self.echo_seen_times.append(time)

        # timestamp
        if rise:
            self.rx_time = self.counter
            self.rx_time_pending = 1
        elif accept:
            self.rx_time_pending = 0
        self.strobe_prev = strobe
        self.strobe_sync = [self.rx_frame_pin, self.strobe_sync[0]]
        self.arm = [1, self.arm[0], self.arm[1]]
        if run:
            self.counter = (self.counter + 1) & TIME_MASK

        # receive crossing
        if capture:
            self.captured = self.rx_held
        self.ack = request
        self.req_sync = [self.rx_req, self.req_sync[0]]
        self.valid_sync = [self.rx_valid, self.valid_sync[0]]
        self.commit_pipe = [int(capture), self.commit_pipe[0], self.commit_pipe[1]]

        # transmit
        if 1 <= self.slot <= FRAME_NIBBLES:
            self.ltx_data = self.tx_nibbles[self.slot - 1]
            self.ltx_frame = 1
        else:
            self.ltx_data = 0
            self.ltx_frame = 0
        if load:
            self.tx_nibbles = sent.nibbles()
            self.frames.append(dict(load_index=index, frame=sent, cut=False))
        if load or self.slot != 0:
            self.slot = (self.slot + 1) % FRAME_PERIOD
        self.ltx_history[index] = (self.ltx_data, self.ltx_frame)
        self.ltx_history.pop(index - 1024, None)

    def lrx_edge(self, raw_reset, data, frame):
        if self._chain(self.lrx_chain, raw_reset):
            self.lrx_clear()
            return

        busy = self.rx_req != self.ack_sync[1]
        if self.rx_frame_pin:
            first = not self.rx_nibbles
            self.rx_clean = int((first or self.rx_clean) and not busy)
            if len(self.rx_nibbles) <= FRAME_NIBBLES:
                self.rx_nibbles = self.rx_nibbles + [self.rx_data_pin]
        else:
            decoded = Frame.from_nibbles(self.rx_nibbles)
            if decoded is not None and self.rx_clean:
                self.rx_req ^= 1
                self.rx_valid = 1
                self.rx_held = decoded
            self.rx_nibbles = []
        self.rx_data_pin = data
        self.rx_frame_pin = frame
        self.ack_sync = [self.ack, self.ack_sync[0]]


class Clock:
    def __init__(self, period, phase):
        self.period = period
        self.phase = phase

    def edge(self, index):
        return self.phase + index * self.period


def simulate(config, until):
    """Two panels, A and B, connected back to back.

    config[name] holds 'period' and 'phase' of the panel's smp_clk (ps, first rising
    edge at phase) and 'delay', the delay (ps) from the peer's smp_clk to this panel's
    lrx_clk. Each lrx edge samples the nibble that the peer launched one edge earlier.
    config['events'] lists (time, panel, signal, value) with signal one of smp_rst_n,
    lrx_rst_n (raw resets), run, link_enable and rx_error (XOR on the nibble that this
    panel samples). Inputs start as: resets asserted, run and link_enable 0, no error.
    No input may change at an edge of the clock that samples it, and smp_clk and
    lrx_clk of one panel never rise together.
    Returns the two Panel objects. Frames carry the load edge index, the launch time of
    the first nibble and whether a reset cut them short; measurements carry the time
    of the smp edge that updates LINK_RTT, LINK_OFFSET and LINK_COUNT, and
    echo_seen_times the edges at which link_echo_seen rises. The peer's delay must
    stay below 1,000 cycles.
    """
    names = ("A", "B")
    peer = {"A": "B", "B": "A"}
    panels = {name: Panel(name) for name in names}
    clocks = {name: Clock(config[name]["period"], config[name]["phase"]) for name in names}
    levels = {name: dict(smp_rst_n=0, lrx_rst_n=0, run=0, link_enable=0, rx_error=0)
              for name in names}
    events = sorted(config.get("events", []), key=lambda event: event[0])
    pointer = 0

    # next edge of each (panel, domain)
    upcoming = {}
    for name in names:
        upcoming[(name, "smp")] = 0
        delay = config[name]["delay"]
        source = clocks[peer[name]]
        first = 0
        while source.edge(first) + delay < 0:
            first += 1
        upcoming[(name, "lrx")] = first

    def edge_time(key):
        name, domain = key
        if domain == "smp":
            return clocks[name].edge(upcoming[key])
        return clocks[peer[name]].edge(upcoming[key]) + config[name]["delay"]

    while True:
        key = min(upcoming, key=edge_time)
        time = edge_time(key)
        if time > until:
            break
        while pointer < len(events) and events[pointer][0] < time:
            _, name, signal, value = events[pointer]
            levels[name][signal] = value
            pointer += 1
        name, domain = key
        for event in events[pointer:]:
            if event[0] != time:
                break
            if event[1] == name and (event[2] in ("lrx_rst_n", "rx_error")) == (domain == "lrx"):
                raise ValueError("%s changes at an edge that samples it, %d ps" % (event[2], time))
        for other in upcoming:
            if other[0] == key[0] and other != key and edge_time(other) == time:
                raise ValueError("coincident edges at %d ps" % time)

        index = upcoming[key]
        panel = panels[name]
        level = levels[name]
        if domain == "smp":
            panel.smp_edge(index, time, level["smp_rst_n"], level["run"], level["link_enable"])
        else:
            data, frame = panels[peer[name]].ltx_history.get(index - 1, (0, 0))
            panel.lrx_edge(level["lrx_rst_n"], data ^ level["rx_error"], frame)
        upcoming[key] = index + 1

    for panel in panels.values():
        clock = clocks[panel.name]
        for record in panel.frames:
            record["launch_time"] = clock.edge(record["load_index"] + 1)
    return panels


def _self_check():
    failures = []

    def check(condition, text):
        if not condition:
            failures.append(text)

    # CRC engine against the catalogue value of CRC-8/SMBUS ("123456789" -> 0xF4)
    message = [nibble for byte in b"123456789" for nibble in (byte >> 4, byte & 0xF)]
    check(crc8(message, 0x00) == 0xF4, "CRC-8 check value")

    # encode, decode and single-bit errors
    generator = random.Random(1)
    for _ in range(200):
        frame = Frame(generator.getrandbits(48), generator.getrandbits(48),
                      generator.getrandbits(11), generator.getrandbits(11),
                      generator.getrandbits(1))
        nibbles = frame.nibbles()
        check(Frame.from_nibbles(nibbles) == frame, "round trip")
        check(frame.bits() >> 80 == frame.tx_time, "tx time in bits [127:80]")
        position = generator.randrange(128)
        damaged = list(nibbles)
        damaged[position // 4] ^= 8 >> (position % 4)
        check(Frame.from_nibbles(damaged) is None, "single-bit error caught")
    check(Frame.from_nibbles([0] * 32) is None, "all-zero frame rejected")

    # arithmetic: 5 cycles each way, peer counter 1000 ahead
    rtt, offset = delay_and_offset(100, 1105, 1200, 205)
    check(rtt == 10 and offset == 2000, "delay and offset")
    rtt, offset = delay_and_offset(0xFFFFFFFFFFF0, 0x10, 0x20, 0x1)
    check(rtt == (0x1 - 0xFFFFFFFFFFF0 - 0x20 + 0x10) & WORD_MASK, "wrap of the low word")

    # two panels: B's counter starts about 7.45 cycles after A's and gains 0.8 cycles
    # over the run, 23 ns of delay each way
    config = {
        "A": dict(period=10000, phase=2000, delay=23001),
        "B": dict(period=9998, phase=6500, delay=22999),
        "events": [
            (101, "A", "lrx_rst_n", 1), (103, "B", "lrx_rst_n", 1),
            (301, "A", "smp_rst_n", 1), (73301, "B", "smp_rst_n", 1),
            (1001, "A", "run", 1), (1001, "A", "link_enable", 1),
            (73501, "B", "run", 1), (73501, "B", "link_enable", 1),
        ],
    }
    panels = simulate(config, 40000000)
    for panel in panels.values():
        check(len(panel.measurements) > 20, "%s measures" % panel.name)
        echoed = [record["frame"].echo_seq for record in panel.frames if record["frame"].echo_valid]
        check(len(echoed) == len(set(echoed)), "%s echoes each frame once" % panel.name)
        check(panel.frames[0]["frame"].echo_valid == 0, "%s first frame has no echo" % panel.name)
        for record in panel.measurements:
            check(8 <= signed32(record["rtt"]) <= 14, "%s rtt %d" % (panel.name, signed32(record["rtt"])))
    offsets_a = [signed32(record["offset"]) for record in panels["A"].measurements]
    offsets_b = [signed32(record["offset"]) for record in panels["B"].measurements]
    check(all(-16 <= value <= -12 for value in offsets_a), "A offset %s" % offsets_a[:4])
    check(all(12 <= value <= 16 for value in offsets_b), "B offset %s" % offsets_b[:4])

    for text in failures:
        print("FAIL", text)
    print("link model self-check: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(_self_check())
