#!/usr/bin/env python3
"""Writes the bench scripts tests/cases/NAME.hex from the reference model."""

import argparse
import os
import sys

import relay_model as model
from relay_model import ABSENT, ANY, INTACT, INTACT_OR_ABSENT, NUM_PORTS, SHORTENED, SHORTENED_OR_ABSENT

# script commands, as the bench reads them
OP_END = 0
OP_FRAME = 1
OP_WAIT = 2
OP_DRAIN = 3
OP_REG = 4
OP_EVENT = 5
OP_MARK = 6
OP_IDLE = 7
OP_SYNC = 8
OP_SYNC_TX = 9
OP_WINDOW = 10
OP_UNTIL = 11
OP_GATE = 12

FLAG_RX_ER = 1
FLAG_DRIBBLE = 2
FLAG_TRUNCATE = 4
FLAG_STRICT = 8
FLAG_PREAMBLE_ERROR = 16
FLAG_PREAMBLE_ONLY = 32

TIMING_NONE = 0
TIMING_CUT = 1
TIMING_STORE = 2

# nanoseconds on the wire
NIBBLE_NS = 40
PREAMBLE_BYTES = 8
GAP_BYTES = 12


def station(port, number=0):
    """A locally administered unicast address for station number on a port."""
    return 0x020000000000 | (number << 8) | port


class Script:
    def __init__(self, name, relay):
        self.name = name
        self.relay = relay
        self.words = []
        self.next_id = 1
        self.frames = 0
        self.time_ns = 0
        self.port_free_ns = [0] * NUM_PORTS
        self.clear_tallies()

    def clear_tallies(self):
        """Frame counts as the event counters see them; a core reset clears both."""
        self.received = [[0, 0] for _ in range(NUM_PORTS)]
        self.sent = [[0, 0] for _ in range(NUM_PORTS)]
        self.filtered = [0] * NUM_PORTS

    def frame(self, port, data, gap=GAP_BYTES, flags=0, error_byte=0, good=None, busy=(), timing=None,
              group=0, expect=None, at_ns=None, counted=True):
        """Queues a frame on a receive port and records the model's outcome at every egress port; a burst
        that is not counted never becomes a frame (a broken preamble)."""
        frame_id = self.next_id
        self.next_id += 1
        if good is None:
            good = (flags & ~FLAG_STRICT) == 0 and data[-4:] == model.fcs(data[:-4])
        start = max(self.time_ns if at_ns is None else at_ns, self.port_free_ns[port] + gap * 2 * NIBBLE_NS)
        self.port_free_ns[port] = start + (PREAMBLE_BYTES + len(data)) * 2 * NIBBLE_NS
        outcome, decision = self.relay.outcomes(port, data, good, busy, start)
        if expect is not None:
            outcome = [expect.get(egress, code) for egress, code in enumerate(outcome)]
        if timing is None:
            timing = TIMING_NONE
        code = 0
        for egress, value in enumerate(outcome):
            code |= value << (3 * egress)
        self.words.append((OP_FRAME << 28) | (port << 24) | (flags << 16) | len(data))
        self.words.append((gap << 16) | frame_id)
        self.words.append((group << 24) | (timing << 20) | code)
        self.words.append((decision.traffic_class << 16) | error_byte)
        padded = data + bytes((-len(data)) % 4)
        for index in range(0, len(padded), 4):
            self.words.append(int.from_bytes(padded[index:index + 4], "little"))
        self.frames += 1
        if not counted:
            return frame_id, outcome, decision
        self.received[port][0 if good else 1] += 1
        if not decision.egress:
            self.filtered[port] += 1
        for egress, value in enumerate(outcome):
            if value == INTACT:
                self.sent[egress][0] += 1
            elif value == SHORTENED:
                self.sent[egress][1] += 1
        return frame_id, outcome, decision

    def wait(self, nanoseconds):
        self.words.append((OP_WAIT << 28) | int(nanoseconds))
        self.time_ns += int(nanoseconds)

    def drain(self, quiet_ns=4000):
        self.words.append((OP_DRAIN << 28) | quiet_ns)
        self.time_ns = max([self.time_ns] + self.port_free_ns) + 2 * quiet_ns + 20000

    def idle(self, core_cycles):
        self.words.append((OP_IDLE << 28) | core_cycles)
        self.time_ns += 12 * core_cycles

    def write(self, address, data, error=False):
        self.words += [(OP_REG << 28) | (1 << 27) | (int(error) << 26) | address, data, 0, 0]

    def read(self, address, expected=None, mask=0xFFFFFFFF, error=False):
        check = expected is not None and not error
        self.words += [(OP_REG << 28) | (int(error) << 26) | (int(check) << 25) | address, 0,
                       expected or 0, mask]

    def event(self, kind, argument=0, extra=0):
        self.words += [(OP_EVENT << 28) | (kind << 20) | (argument & 0xFFFF), extra & 0xFFFFFFFF]

    def mark(self, what, step=0):
        self.words.append((OP_MARK << 28) | (what << 24) | step)

    def sync(self, frame_id, byte):
        self.words += [(OP_SYNC << 28) | frame_id, byte]

    def sync_transmit(self, port):
        self.words.append((OP_SYNC_TX << 28) | port)

    def window(self, frame_id, port, earliest_ns, latest_ns):
        """The frame must start on port between these times after the reference mark."""
        self.words += [(OP_WINDOW << 28) | (port << 24) | frame_id, earliest_ns, latest_ns]

    def gate(self, port, traffic_class, opens_ns, closes_ns=0xFFFFFFFF):
        """Frames of the class on port must start and end between these times after the reference mark, and
        each one after the first in the window must follow the one before it with the shortest gap."""
        self.words += [(OP_GATE << 28) | (port << 24) | (traffic_class << 16), opens_ns, closes_ns]

    def until(self, nanoseconds):
        """Waits until this time after the reference mark."""
        self.words.append((OP_UNTIL << 28) | nanoseconds)
        self.time_ns = nanoseconds

    def save(self, path):
        self.words.append(OP_END << 28)
        with open(path, "w") as out:
            out.write(f"// generated by model/generate_cases.py ({self.name}); do not edit\n")
            out.write(f"// {self.frames} frames, {len(self.words)} words\n")
            for word in self.words:
                out.write(f"{word:08x}\n")


def check_counters(script, transmit=True, aborts=False):
    """Reads the receive and transmit event counters against the frames of the script."""
    for port in range(NUM_PORTS):
        script.read(counter(RX_GOOD, port), script.received[port][0])
        script.read(counter(RX_BAD, port), script.received[port][1])
        if transmit:
            script.read(counter(TX_FRAME, port), script.sent[port][0])
        if aborts:
            script.read(counter(TX_ABORT, port), script.sent[port][1])


def tagged(destination, source, frame_id, length=64, vid=1, pcp=0):
    return model.build_frame(destination, source, frame_id, length, vid, pcp)


def untagged(destination, source, frame_id, length=64):
    return model.build_frame(destination, source, frame_id, length)


def selftest(script):
    """Flooded traffic for the behavioural stand-in of the bench's own machinery."""
    for port in range(NUM_PORTS):
        data = untagged(model.BROADCAST, station(port), script.next_id, 64 + 10 * port)
        script.frame(port, data, expect={egress: INTACT for egress in range(NUM_PORTS) if egress != port})
    script.drain()
    data = untagged(model.BROADCAST, station(0), script.next_id, 100)
    script.frame(0, model.corrupt_fcs(data), good=False,
                 expect={egress: SHORTENED for egress in range(1, NUM_PORTS)})
    script.drain()
    script.read(0x0010, 0x0010)
    script.read(0x7000, error=True)
    script.event(12, 1)
    script.wait(2000)
    script.event(12, 0)



# registers of the interface manual
ID_REGISTER = 0x0000
ID_VALUE = 0x47545357
STATUS = 0x0004
SCRATCH = 0x0008
PORT_STATUS = 0x0100
ALL_UP = 0x3F3F


def counter(event, port):
    return 0x0200 + 0x20 * event + 4 * port


RX_GOOD, RX_BAD, TX_FRAME, TX_ABORT, DROP_FILTER, DROP_BUFFER = range(6)
PORT_CONFIG = 0x1000
VLAN_ENTRY = 0x1100
FDB_COMMAND = 0x2000
FDB_MAC_HIGH = 0x2004
FDB_MAC_LOW = 0x2008
FDB_ENTRY = 0x200C
FDB_INDEX = 0x2010
FDB_CONTROL = 0x2014
FDB_AGE_PERIOD = 0x2018
FDB_LEARN_FULL = 0x201C
WRITE_ENTRY, READ_BY_KEY, READ_BY_INDEX, DELETE_BY_KEY = 1, 2, 3, 4
DONE, NOT_FOUND, SET_FULL = 0, 1, 2
STREAM_COUNT = 0x3800
FREE_CELLS = 0x4020
FREE_DESCRIPTORS = 0x4024


def cap_port(port):
    return 0x4000 + 4 * port


def queued_cells(port):
    return 0x4040 + 4 * port


def queue_status(port):
    return 0x4060 + 4 * port


def stream_register(stream, offset):
    return 0x3000 + 32 * stream + offset


STREAM_CONFIG, METER_RATE, METER_BURST, METER_TOKENS, FRAMES_PASSED, FRAMES_DROPPED = 0, 4, 8, 12, 16, 20
TIME_LOW = 0x5000
TIME_HIGH = 0x5004
TIME_SET_LOW = 0x5008
TIME_SET_HIGH = 0x500C
TIME_INCREMENT = 0x5010


def max_sdu(traffic_class):
    return 0x5020 + 4 * traffic_class


def gate_register(port, offset):
    return 0x5100 + 0x20 * port + offset


GATE_ENABLE, LIST_LENGTH, BASE_TIME_LOW, BASE_TIME_HIGH, GATE_STATUS, TIME_LEFT = 0, 4, 8, 12, 16, 20


def gcl(port, entry):
    return 0x5800 + 4 * (32 * port + entry)

# events, as the bench numbers them
EVENT_CORE_RESET = 1
EVENT_HOST_RESET = 2
EVENT_RX_RESET = 3
EVENT_TX_RESET = 4
EVENT_RX_STOP = 5
EVENT_TX_STOP = 6
EVENT_PORT_STOP = 7
EVENT_CORE_STOP = 8
EVENT_RX_RESET_PULSE = 9
EVENT_STOP_RACE = 10
EVENT_ACCESS_IN_RESET = 11
EVENT_PASS_THROUGH = 12
EVENT_HOST_RESET_BUS = 13
EVENT_RX_PHASE = 14
EVENT_TIME = 15
EVENT_STOP_BEGIN = 16
EVENT_STOP_END = 17
EVENT_RX_ERROR_RESET = 18
EVENT_RX_RESET_STOP = 19
EVENT_HOST_RESET_ACCESS = 20
EVENT_CORE_RESET_ACCESS = 21
EVENT_TX_RESET_PULSE = 22

# core cycles after a port's clocks return before its frames must pass, with a margin
RETURN_NS = 320 * 12


def frame_ns(length, gap=GAP_BYTES):
    return (PREAMBLE_BYTES + length + gap) * 2 * NIBBLE_NS


def learn_all(script, vid=None, number=0):
    """One flooded frame from each port's station, so that every station is learned."""
    for port in range(NUM_PORTS):
        data = model.build_frame(model.BROADCAST, station(port, number), script.next_id, 64, vid)
        script.frame(port, data)
    script.drain()


def send(script, port, destination, length=64, pcp=None, vid=1, gap=GAP_BYTES, busy=(), timing=None, source=None,
         corrupt=False, flags=0, error_byte=0, expect=None, group=0, counted=True):
    """One frame from the station of port; tagged when pcp is given."""
    source = station(port) if source is None else source
    if pcp is None:
        data = model.build_frame(destination, source, script.next_id, length)
    else:
        data = model.build_frame(destination, source, script.next_id, length, vid, pcp)
    good = not corrupt and (flags & ~FLAG_STRICT) == 0 and length >= model.MIN_LENGTH
    if corrupt:
        data = model.corrupt_fcs(data)
    return script.frame(port, data, gap=gap, flags=flags, error_byte=error_byte, good=good, busy=busy,
                        timing=timing, expect=expect, group=group, counted=counted)


def workload(script):
    """Six ports at line rate with back-to-back 64-byte frames, each to the next port."""
    learn_all(script)
    rounds = 20
    first = last = None
    for number in range(rounds):
        for port in range(NUM_PORTS):
            pcp = 7 if port % 2 == 0 else None
            frame_id, _, _ = send(script, port, station((port + 1) % NUM_PORTS), pcp=pcp)
            if port == 0 and number == 3:
                first = frame_id
            if port == 0 and number == rounds - 3:
                last = frame_id
    script.sync(first, 64)
    script.mark(1)
    script.sync(last, 64)
    script.mark(2)
    script.drain(2000)
    check_counters(script)
    check_buffer_empty(script)


def cutthrough(script):
    """Cut-through against store-and-forward by class, two starts on one port, and flooded frames."""
    learn_all(script)
    # every class on six idle ports at once
    for classes in ((0, 1, 2, 3, 4, 5), (6, 7, 6, 7, 6, 7), (None, 6, 3, 7, None, 2)):
        for port, pcp in enumerate(classes):
            timing = TIMING_CUT if pcp is not None and pcp >= 6 else TIMING_STORE
            send(script, port, station((port + 1) % NUM_PORTS), length=100 + 20 * port, pcp=pcp, timing=timing)
        script.drain(1000)

    # two class 7 frames to idle port 5 whose tags reach the header stage together or one cycle apart
    for group, offset in enumerate((0, 60, 120), start=1):
        script.event(EVENT_RX_PHASE, 1, offset)
        send(script, 0, station(5), pcp=7, group=group)
        send(script, 1, station(5), pcp=7, group=group)
        script.drain(1000)

    # six frames whose tags arrive in one core cycle
    for port in range(1, NUM_PORTS):
        script.event(EVENT_RX_PHASE, port, 0)
    for port in range(NUM_PORTS):
        send(script, port, station((port + 1) % NUM_PORTS), pcp=(7, 0)[port % 2])
    script.drain(1000)

    # flooded cut-through frames to five idle ports
    frame_id, _, _ = send(script, 2, model.BROADCAST, pcp=7, timing=TIMING_CUT)

    # every copy gets word 0 from one merged read and the transmit clocks run in phase, so all five
    # start on one edge, 540 ns after byte 16 begins on port 2, and the copy on port 4 is held to it
    script.window(frame_id, 4, 520, 560)
    script.sync(frame_id, 16)
    script.mark(4)
    script.drain(1000)
    send(script, 4, station(9, 9), length=90, pcp=6, timing=TIMING_CUT)
    script.drain(1000)

    # a class 7 frame to a port that is sending another one is stored
    send(script, 3, station(4), length=200, pcp=7, timing=TIMING_CUT)
    script.wait(frame_ns(60))
    send(script, 2, station(4), pcp=7, busy=(4,), timing=TIMING_STORE)
    script.drain(1000)
    check_buffer_empty(script)


def badfcs(script):
    """Bad frames: cut-through copies are cut short, store-and-forward copies are dropped."""
    learn_all(script)
    cases = [
        dict(corrupt=True),
        dict(flags=FLAG_RX_ER, error_byte=40),
        dict(flags=FLAG_DRIBBLE),
        dict(flags=FLAG_TRUNCATE, error_byte=70),
    ]
    for index, case in enumerate(cases):
        for port, pcp in enumerate((7, 0, 6, 3, 7, 5)):
            timing = TIMING_CUT if pcp >= 6 else TIMING_NONE
            send(script, port, station((port + 1 + index) % NUM_PORTS), length=120 + 16 * index, pcp=pcp,
                 timing=timing, **case)
        script.drain(1000)
    send(script, 5, model.BROADCAST, length=150, pcp=7, timing=TIMING_CUT, corrupt=True)
    script.drain(1000)
    send(script, 1, model.BROADCAST, length=100, pcp=6, timing=TIMING_CUT, flags=FLAG_RX_ER, error_byte=90)
    script.drain(1000)

    # runts with a good FCS, and a station whose only frame was bad, so that frames to it are flooded
    send(script, 1, station(2), length=60, pcp=7)
    send(script, 2, station(3), length=60, pcp=0)
    send(script, 3, station(5), length=100, pcp=0, source=station(3, 7), corrupt=True)
    script.drain(1000)
    send(script, 0, station(3, 7), length=100, pcp=0)
    script.drain(1000)

    # fragments that end before the tag word are dropped and counted bad, and a burst whose preamble breaks
    # off or holds another nibble is no frame at all
    nowhere = {egress: ABSENT for egress in range(NUM_PORTS)}
    for port, size in enumerate((2, 6, 10, 2, 6, 10)):
        send(script, port, station((port + 1) % NUM_PORTS), pcp=7, flags=FLAG_TRUNCATE, error_byte=size,
             expect=nowhere)
    script.drain(1000)
    for port in range(NUM_PORTS):
        flags = FLAG_PREAMBLE_ERROR if port % 2 == 0 else FLAG_PREAMBLE_ONLY
        send(script, port, station((port + 2) % NUM_PORTS), pcp=7, flags=flags, expect=nowhere, counted=False)
    script.drain(1000)
    for port in range(NUM_PORTS):
        send(script, port, station((port + 2) % NUM_PORTS), pcp=7, timing=TIMING_CUT)
    script.drain(1000)
    check_counters(script, transmit=False, aborts=True)
    check_buffer_empty(script)

    # cut-through frames that end bad with their tag word, so the copy is aborted before its first word
    send(script, 0, station(1), pcp=7, flags=FLAG_TRUNCATE, error_byte=16, expect={1: SHORTENED_OR_ABSENT})
    send(script, 2, station(4), pcp=7, flags=FLAG_TRUNCATE, error_byte=16, expect={4: SHORTENED_OR_ABSENT})
    script.drain(1000)
    check_buffer_empty(script)


def resets(script):
    """Each reset alone in traffic, with a register access in the first host cycle after it."""
    learn_all(script)
    plan = [(EVENT_CORE_RESET, 0), (EVENT_HOST_RESET, 0)]
    plan += [(EVENT_RX_RESET, port) for port in range(NUM_PORTS)]
    plan += [(EVENT_TX_RESET, port) for port in range(NUM_PORTS)]

    def traffic(step):
        frames = []
        for port in range(NUM_PORTS):
            pcp = 7 if (port + step) % 2 == 0 else 0
            frame_id, _, _ = send(script, port, station((port + 1) % NUM_PORTS), length=120, pcp=pcp)
            frames.append(frame_id)
        return frames

    # the frames of each step also show that the port of the step before forwards in both directions
    for step, (kind, target) in enumerate(plan):
        script.mark(3, step)
        frames = traffic(step)
        if kind == EVENT_TX_RESET:
            victim = frames[(target - 1) % NUM_PORTS]
        elif kind == EVENT_RX_RESET:
            victim = frames[target]
        elif kind == EVENT_CORE_RESET:
            victim = frames[5]
        else:
            victim = frames[0]
        script.sync(victim, 60)
        if kind == EVENT_CORE_RESET:
            script.event(kind, 100, PORT_STATUS | (1 << 16))
            script.drain(1000)
            script.relay.reset()
            script.clear_tallies()
            learn_all(script)
        elif kind == EVENT_HOST_RESET:
            script.event(kind, 100, ID_REGISTER)
        else:
            script.event(kind, (100 << 4) | target, PORT_STATUS)
        script.wait(RETURN_NS)
    traffic(len(plan))
    script.drain(1000)

    # rx_dv and rx_er high across a receive reset, then a good frame from the port
    for port in range(NUM_PORTS):
        script.event(EVENT_RX_ERROR_RESET, port, 400)
    script.wait(RETURN_NS)
    traffic(len(plan) + 1)
    script.drain(1000)
    script.read(PORT_STATUS, ALL_UP)
    check_buffer_empty(script)

    # receive resets held across a core stop: on port 0 swept in 3 ns steps over the request for the
    # first cell, which comes 70 to 100 ns after byte 16, and on port 2 between the first cell and
    # the decision of a class 7 frame to idle port 4
    for step in range(16):
        victim, _, _ = send(script, 0, station(3), pcp=0)
        script.sync(victim, 16)
        script.wait(59 + 3 * step)
        script.event(EVENT_RX_RESET_STOP, 0, 5000)

    for delay in (150, 190, 230, 260):
        victim, _, _ = send(script, 2, station(4), pcp=7)
        script.sync(victim, 16)
        script.wait(delay)
        script.event(EVENT_RX_RESET_STOP, 2, 5000)

    # receive resets of one clock on port 2 in the same span, with no core stop. A frame lost before its
    # decision must not start on port 4, so a frame from port 0 to port 4 must leave before port 2 sends again
    for delay in (130, 160, 190, 220, 250):
        victim, _, _ = send(script, 2, station(4), pcp=7)
        script.sync(victim, 16)
        script.wait(delay)
        script.event(EVENT_RX_RESET_PULSE, 2)
        script.wait(RETURN_NS)
        send(script, 0, station(4), pcp=0)
        script.drain(1000)
    script.wait(RETURN_NS)
    traffic(len(plan) + 2)
    script.drain(1000)
    check_buffer_empty(script)

    # a transmit reset of one clock in a 200-byte frame on port 1, with the next frame for port 1 ending on
    # port 2 0.26 to 0.36 us after the reset, early enough to be queued when the port returns
    for delay in (5500, 5450, 5400):
        send(script, 0, station(1), length=200)
        script.sync_transmit(1)
        send(script, 2, station(1))
        script.wait(delay)
        script.event(EVENT_TX_RESET_PULSE, 1)
        script.wait(RETURN_NS)
        script.drain(1000)
    check_buffer_empty(script)


def clockstop(script):
    """Port and core clocks stopped and restarted at random phases under traffic."""
    learn_all(script)

    def background(spare=(), length=64):
        for port in range(NUM_PORTS):
            destination = (port + 1) % NUM_PORTS
            if destination in spare:
                destination = (destination + 1) % NUM_PORTS
            if port in spare or destination in spare:
                continue
            send(script, port, station(destination), length=length, pcp=(7, 0, 6, 2)[port % 4])

    def probe(port):
        script.wait(RETURN_NS)
        send(script, port, station((port + 2) % NUM_PORTS), pcp=7)
        send(script, (port + 3) % NUM_PORTS, station(port), pcp=6)
        script.drain(1000)

    # each port's receive and transmit clocks, while the other ports carry on
    for port in range(NUM_PORTS):
        background(spare=(port,))
        send(script, port, station((port + 1) % NUM_PORTS), length=120, pcp=7)
        victim, _, _ = send(script, (port + 4) % NUM_PORTS, station(port), length=120, pcp=7)
        script.sync(victim, 80)
        script.event(EVENT_PORT_STOP, port, 1000 + 300 * port)
        probe(port)

    # a transmit clock stopped in the middle of a frame, with no reset, while two stored frames wait in its
    # queues, which the port must release
    send(script, 1, station(3), length=300, pcp=7)
    send(script, 0, station(3), pcp=0)
    waiting, _, _ = send(script, 2, station(3), pcp=2)
    script.sync(waiting, 64)
    script.sync_transmit(3)
    script.event(EVENT_TX_STOP, 3, 3000)
    probe(3)
    check_buffer_empty(script)

    # a receive reset of one clock in a cut-through frame, a quiet link, then a core stop that completes
    victim, _, _ = send(script, 2, station(4), length=150, pcp=7)
    script.sync(victim, 100)
    script.event(EVENT_RX_RESET_PULSE, 2)
    script.wait(4000)
    script.event(EVENT_CORE_STOP, 0, 3000)
    probe(2)

    # a core stop during a long store-and-forward frame, which is kept and sent after the restart
    victim, _, _ = send(script, 1, station(5), length=400, pcp=0)
    background(spare=(1, 5))
    script.sync(victim, 200)
    script.event(EVENT_CORE_STOP, 0, 2000)
    script.drain(1000)

    # core stops at random points of traffic
    for number in range(2):
        background()
        script.wait(4000 + 3000 * number)
        script.event(EVENT_CORE_STOP, 0, 1500)
        probe(number)

    # frames that arrive while the core is stopped overflow their receive FIFOs and end bad
    script.event(EVENT_STOP_BEGIN)
    for port in range(NUM_PORTS):
        destination = (port + 1) % NUM_PORTS
        pcp = (7, 0)[port % 2]
        send(script, port, station(destination), length=300, pcp=pcp, flags=FLAG_STRICT,
             expect={destination: SHORTENED_OR_ABSENT if pcp == 7 else ABSENT})
    script.wait(6000)
    script.event(EVENT_STOP_END)
    probe(4)
    script.read(PORT_STATUS, ALL_UP)
    check_buffer_empty(script)


def admission(script):
    """Maximum-size best-effort load on five ports with a class 7 flow that is never cut short."""
    learn_all(script)
    # five 1522-byte frames held at once need 120 cells, more than the 116 that best effort may take
    for port, destination in enumerate((2, 3, 4, 0, 5)):
        send(script, port, station(destination), length=1522, pcp=port % 4, expect={destination: INTACT_OR_ABSENT})
    send(script, 5, station(1), length=700, pcp=7, gap=300, timing=TIMING_CUT)
    send(script, 5, station(0), length=64, pcp=7)
    send(script, 5, station(1), length=600, pcp=7, timing=TIMING_CUT)
    send(script, 5, station(2), length=64, pcp=6)
    script.drain(1000)
    check_buffer_empty(script)

    # a cap of 0 queues nothing for the port, while cut-through to it goes on
    script.read(cap_port(2), 64)
    script.write(cap_port(2), 0)
    send(script, 0, station(2), pcp=0, expect={2: ABSENT})
    script.drain(1000)
    send(script, 1, station(2), pcp=7, timing=TIMING_CUT)
    script.drain(1000)
    script.write(cap_port(2), 64)
    send(script, 0, station(2), pcp=0)
    script.drain(1000)
    script.write(FREE_CELLS, 0, error=True)
    script.read(0x4080, error=True)
    check_buffer_empty(script)


def passthrough(script):
    """Random data on both pass-through directions with a host reset in the middle."""
    script.event(EVENT_PASS_THROUGH, 1)
    script.wait(4000)
    script.read(ID_REGISTER)
    script.event(EVENT_HOST_RESET_BUS)
    script.wait(4000)
    script.event(EVENT_PASS_THROUGH, 0)
    script.wait(200)



def gates(script):
    """A gate control list on port 3 against the time, and the time registers."""
    learn_all(script)
    # short class limits keep the gate windows short: (64 + 20) x 80 ns = 6,720 ns of time left
    for traffic_class in range(8):
        script.write(max_sdu(traffic_class), 64)
    script.read(max_sdu(5), 64, 0x7FF)
    interval = 10000
    script.write(gcl(3, 0), (0x80 << 24) | interval)
    script.write(gcl(3, 1), (0x7F << 24) | interval)
    script.read(gcl(3, 1), (0x7F << 24) | interval)
    script.write(gate_register(3, LIST_LENGTH), 2)
    script.write(gate_register(3, BASE_TIME_LOW), 2 * interval)
    script.write(gate_register(3, BASE_TIME_HIGH), 0)
    script.write(gcl(2, 0), (0x80 << 24) | interval)
    script.write(gcl(2, 1), (0x7F << 24) | interval)
    script.write(gate_register(2, LIST_LENGTH), 2)
    script.write(gate_register(2, BASE_TIME_LOW), 2 * interval)
    script.write(gate_register(2, BASE_TIME_HIGH), 0)
    script.write(TIME_SET_LOW, 0)
    script.write(TIME_SET_HIGH, 0)
    script.mark(4)
    script.time_ns = 0
    script.write(gate_register(3, GATE_ENABLE), 1)
    script.read(gate_register(3, GATE_STATUS), 0x00FF0001, 0x00FF1F03)
    script.write(gate_register(3, LIST_LENGTH), 3, error=True)
    script.read(TIME_SET_HIGH, error=True)
    script.read(0x5B00, error=True)

    # port 2 runs the same list; a refused base time write while it is pending changes nothing, and
    # nothing else is accessed until the list should have started
    script.write(gate_register(2, GATE_ENABLE), 1)
    script.write(gate_register(2, BASE_TIME_HIGH), 0xFFFFFFFF, error=True)

    # entry 0 opens class 7 in [20, 30) us of every 20 us cycle, entry 1 classes 0 to 6 in [30, 40) us
    script.until(21000)
    script.read(gate_register(2, GATE_STATUS), 0x00800002, 0x00FF1F03)
    script.read(gate_register(3, GATE_STATUS), 0x00800002, 0x00FF1F03)
    frame_id, _, _ = send(script, 0, station(3), pcp=0)
    script.window(frame_id, 3, 29500, 32500)
    frame_id, _, _ = send(script, 4, station(2), pcp=0)
    script.window(frame_id, 2, 29900, 30800)
    script.until(31000)
    script.read(gate_register(3, GATE_STATUS), 0x007F0102, 0x00FF1F03)
    frame_id, _, _ = send(script, 1, station(3), pcp=7)
    script.window(frame_id, 3, 39500, 42500)

    # too little time left in the open entry, so the frame waits for the next cycle
    script.until(65000)
    frame_id, _, _ = send(script, 2, station(3), pcp=7)
    script.window(frame_id, 3, 79500, 82500)

    # an open gate with time left lets a class 7 frame cut through
    script.until(100300)
    frame_id, _, _ = send(script, 0, station(3), pcp=7, timing=TIMING_CUT)
    script.window(frame_id, 3, 100300, 103300)
    script.until(113000)
    frame_id, _, _ = send(script, 1, station(3), pcp=2)
    script.window(frame_id, 3, 129500, 132500)

    # a disabled list opens every gate at once
    script.until(134000)
    script.write(gate_register(3, GATE_ENABLE), 0)
    script.write(gate_register(2, GATE_ENABLE), 0)
    script.read(gate_register(3, GATE_STATUS), 0x00FF0000, 0x00FF0003)
    frame_id, _, _ = send(script, 2, station(3), pcp=0)
    script.window(frame_id, 3, 134000, 144000)
    script.drain(1000)

    # class 3 frames queued while its gate is closed: two of them fit in each open entry, T(3) = 9,600 ns
    script.until(160000)
    script.write(max_sdu(3), 100)
    base = 170000
    closed = 16000
    entries = []
    for opened in (26000, 27500):
        entries += [(0x00, closed), (0x08, opened)]
    for entry, (open_classes, interval) in enumerate(entries):
        script.write(gcl(3, entry), (open_classes << 24) | interval)
    script.write(gate_register(3, LIST_LENGTH), len(entries))
    script.write(gate_register(3, BASE_TIME_LOW), base)
    script.write(gate_register(3, BASE_TIME_HIGH), 0)
    script.write(gate_register(3, GATE_ENABLE), 1)
    start = base
    for entry, (open_classes, interval) in enumerate(entries):
        if open_classes:
            # the frame may reach the wire a little before the bench's time of the opening
            script.gate(3, 3, start - 500, start + interval)
        else:
            script.until(start + 3000)
            for port in ((0, 1, 2, 4) if entry == 0 else (0, 1)):
                send(script, port, station(3), length=100, pcp=3)
        start += interval

    # the rest leaves back to back once the list is disabled
    script.until(start)
    script.gate(3, 3, start)
    script.write(gate_register(3, GATE_ENABLE), 0)
    script.wait(1000)
    script.drain(1000)
    script.write(max_sdu(3), 64)

    # the time follows the increment register
    script.event(EVENT_TIME, 12 * 16, (3 << 16) | TIME_LOW)
    script.write(TIME_INCREMENT, 0x000D0000)
    script.event(EVENT_TIME, 13 * 16, (3 << 16) | TIME_LOW)
    script.write(TIME_INCREMENT, 0x000C0000)
    script.read(TIME_INCREMENT, 0x000C0000)
    script.read(TIME_HIGH, 0)

    # every list of 1 ns entries keeps the list SRAM busy in every cycle until its one long last entry, so a
    # list access in that time outlasts the 64-cycle limit of the unit
    script.write(TIME_SET_LOW, 0)
    script.write(TIME_SET_HIGH, 0)
    script.mark(4)
    script.time_ns = 0
    base = 125000
    entries = 32
    short = (0xFF << 24) | 1
    long = (0xFF << 24) | 0xFFFFFF
    for port in range(NUM_PORTS):
        for entry in range(entries):
            script.write(gcl(port, entry), long if entry == entries - 1 else short)
        script.write(gate_register(port, LIST_LENGTH), entries)
        script.write(gate_register(port, BASE_TIME_LOW), base)
        script.write(gate_register(port, BASE_TIME_HIGH), 0)
    for port in range(NUM_PORTS):
        script.write(gate_register(port, GATE_ENABLE), 1)

    # a list write that times out changes nothing, and the register write after it lands in its register;
    # the write is sent just after the lists start, so that it waits through most of their busy first round
    script.until(base + 300)
    script.write(gcl(2, 20), 0x00ABCDEF, error=True)
    script.write(max_sdu(5), 1225)
    script.read(max_sdu(5), 1225, 0x7FF)
    script.until(base + 6000)
    script.read(gcl(2, 20), short)
    for entry in range(entries):
        script.read(gcl(0, entry), long if entry == entries - 1 else short)
    script.write(max_sdu(5), 64)

    # with 1 ns entries throughout, a list read times out and the registers still answer at once
    for port in range(NUM_PORTS):
        script.write(gcl(port, entries - 1), short)
        script.write(gate_register(port, GATE_ENABLE), 0)
    for port in range(NUM_PORTS):
        script.write(gate_register(port, GATE_ENABLE), 1)
    script.read(gate_register(0, GATE_STATUS), 0x00FF0002, 0x00FF0003)
    script.read(gcl(1, 3), error=True)
    script.read(gate_register(0, GATE_STATUS), 0x00FF0002, 0x00FF0003)
    for port in range(NUM_PORTS):
        script.write(gate_register(port, GATE_ENABLE), 0)
        script.read(gate_register(port, GATE_STATUS), 0x00FF0000, 0x00FF0003)
    script.read(gcl(1, 3), short)

    # a cut-through copy cut short after fewer than ten words leaves W(4) at least two words, so an entry
    # that opens class 2 for T(2) + 480 ns is too short and the queued frame waits for the next entry
    send(script, 0, station(4), pcp=7, flags=FLAG_TRUNCATE, error_byte=34, timing=TIMING_CUT)
    script.drain(1000)
    script.write(TIME_SET_LOW, 0)
    script.write(TIME_SET_HIGH, 0)
    script.mark(4)
    script.time_ns = 0
    base = 10000
    entries = [(0x00, 20000), (0x04, (64 + 20) * 80 + 480), (0x04, 20000)]
    for entry, (open_classes, interval) in enumerate(entries):
        script.write(gcl(4, entry), (open_classes << 24) | interval)
    script.write(gate_register(4, LIST_LENGTH), len(entries))
    script.write(gate_register(4, BASE_TIME_LOW), base)
    script.write(gate_register(4, BASE_TIME_HIGH), 0)
    script.write(gate_register(4, GATE_ENABLE), 1)
    script.until(12000)
    frame_id, _, _ = send(script, 1, station(4), pcp=2)
    opens = base + entries[0][1] + entries[1][1]
    script.window(frame_id, 4, opens - 500, opens + 3000)
    script.until(opens + entries[2][1])
    script.write(gate_register(4, GATE_ENABLE), 0)
    script.drain(1000)

    # class 3 frame C queued behind a cut-through copy B cut after three words, while frame A ahead of B is still
    # on the wire: the gap and preamble of B count against the time left, so C ends before the close or waits
    script.write(max_sdu(3), 100)
    script.write(max_sdu(7), 100)
    script.write(TIME_SET_LOW, 0)
    script.write(TIME_SET_HIGH, 0)
    script.mark(4)
    script.time_ns = 0

    # a held C leaves in the class 3 entry after each open one, so the next A keeps its timing
    base = 10000
    closed = 14000
    spare = 12000
    lengths = (20250, 20500, 20750, 21000, 21250, 21500)
    entries = []
    for opened in lengths:
        entries += [(0x00, closed), (0x88, opened), (0x08, spare)]
    for entry, (open_classes, interval) in enumerate(entries):
        script.write(gcl(5, entry), (open_classes << 24) | interval)
    script.write(gate_register(5, LIST_LENGTH), len(entries))
    script.write(gate_register(5, BASE_TIME_LOW), base)
    script.write(gate_register(5, BASE_TIME_HIGH), 0)
    script.write(gate_register(5, GATE_ENABLE), 1)

    # B is decided just after A's last word is written and leaves as 12 bytes and the inverted FCS. Its start is
    # tight, because 0.2 us either way changes the copy by a word and 0.3 us earlier it is stored and dropped.
    start = base
    for opened in lengths:
        opens = start + closed
        closes = opens + opened
        script.gate(5, 3, opens - 500, closes)
        script.gate(5, 7, opens - 500, closes)
        script.gate(5, 3, closes, closes + spare)
        script.until(start + 500)
        send(script, 0, station(5), length=100, pcp=3)
        script.until(opens - frame_ns(100, gap=0) + 7000)
        send(script, 2, station(5), length=100, pcp=3)
        script.until(opens + 4100)
        send(script, 1, station(5), length=28, pcp=7)
        start = closes + spare

    script.until(start)
    script.write(gate_register(5, GATE_ENABLE), 0)
    script.drain(1000)

    # port 2 runs the same schedule with a runt B of 44 bytes, which leaves as 32 bytes and the inverted FCS. The start
    # of B is then seven data entries back when C is decided, with its preamble still on the wire, and neither open
    # entry covers T(3) with the five words of that start, so C waits for the spare entry both times.
    script.write(TIME_SET_LOW, 0)
    script.write(TIME_SET_HIGH, 0)
    script.mark(4)
    script.time_ns = 0
    lengths = (22550, 23200)
    entries = []
    for opened in lengths:
        entries += [(0x00, closed), (0x88, opened), (0x08, spare)]
    for entry, (open_classes, interval) in enumerate(entries):
        script.write(gcl(2, entry), (open_classes << 24) | interval)
    script.write(gate_register(2, LIST_LENGTH), len(entries))
    script.write(gate_register(2, BASE_TIME_LOW), base)
    script.write(gate_register(2, BASE_TIME_HIGH), 0)
    script.write(gate_register(2, GATE_ENABLE), 1)

    # C would end a few hundred ns after the first close if that start were not counted. In the second entry it
    # would still fit, and a B cut to seven words lets it go, so the window on C also holds B to eight words. The
    # sends of B and C each have at least 0.5 us of room either way.
    start = base
    for opened in lengths:
        opens = start + closed
        closes = opens + opened
        script.gate(2, 3, opens - 500, closes)
        script.gate(2, 7, opens - 500, closes)
        script.gate(2, 3, closes, closes + spare)
        script.until(start + 500)
        send(script, 0, station(2), length=100, pcp=3)
        script.until(opens - frame_ns(100, gap=0) + 8400)
        frame_id, _, _ = send(script, 3, station(2), length=100, pcp=3)
        script.window(frame_id, 2, closes - 500, closes + 3000)
        script.until(opens + 4900)
        send(script, 1, station(2), length=44, pcp=7)
        start = closes + spare

    script.until(start)
    script.write(gate_register(2, GATE_ENABLE), 0)
    script.drain(1000)
    script.write(max_sdu(3), 64)
    script.write(max_sdu(7), 64)
    check_buffer_empty(script)


def regport(script):
    """Register port protocol, accesses against core stop and core reset, and refused addresses."""
    script.read(ID_REGISTER, ID_VALUE)
    script.read(STATUS, 0, 0xF)
    for value in (0xA5A5F00F, 0x5A5A0FF0):
        script.write(SCRATCH, value)
        script.read(SCRATCH, value)
    script.write(ID_REGISTER, 0, error=True)
    script.write(STATUS, 0, error=True)
    script.read(ID_REGISTER, ID_VALUE)
    for address in (0x000C, 0x00FC, 0x0102, 0x0009, 0x0218, 0x0FFC, 0x6000, 0x8000, 0xFFFC):
        script.read(address, error=True)
    script.write(0x0009, 1, error=True)
    script.read(PORT_STATUS, ALL_UP)
    script.write(PORT_STATUS, 0, error=True)
    script.write(TIME_SET_LOW, 0x12345678)
    script.read(TIME_SET_LOW, 0x12345678)

    # core accesses cut off by a host reset, swept in 4 ns steps over every step of the core half
    for delay in range(1, 62, 4):
        script.event(EVENT_HOST_RESET_ACCESS, delay, PORT_STATUS)
        script.read(PORT_STATUS, ALL_UP)
    for delay in range(1, 90, 4):
        script.event(EVENT_HOST_RESET_ACCESS, delay, TIME_SET_LOW | (1 << 16))
    script.read(SCRATCH, 0)
    script.write(SCRATCH, 0x5A5A0FF0)

    # core accesses met by a core reset, from before the crossing to after the answer, reads and writes in turn
    for step, delay in enumerate(range(1, 200, 12)):
        script.event(EVENT_CORE_RESET_ACCESS, delay, TIME_SET_LOW | (1 << 16) if step % 2 else PORT_STATUS)
    script.read(PORT_STATUS, ALL_UP)

    # reads of GATE_STATUS_0, which reads 0x00FF0000 before and after a core reset, answer reg_err or that value
    for delay in range(0, 301, 10):
        script.event(EVENT_CORE_RESET_ACCESS, delay, gate_register(0, GATE_STATUS) | (1 << 17))

    # a core access accepted before core_stop_req completes, one in or after its first cycle gets reg_err
    for advance, refused in ((3, 0), (1, 0), (0, 1), (-2, 1)):
        script.event(EVENT_STOP_RACE, advance, PORT_STATUS | (refused << 16))
        script.read(PORT_STATUS, ALL_UP)
    # configuration written before a core reset reads its reset value after it
    for port in range(NUM_PORTS):
        script.write(PORT_CONFIG + 4 * port, port_config(model.LEARNING, 5, 7))
        script.write(cap_port(port), 17)
        script.write(gate_register(port, LIST_LENGTH), 9)
        script.write(gate_register(port, BASE_TIME_LOW), 0x1000 + port)
        script.write(gate_register(port, BASE_TIME_HIGH), 0x2000 + port)
    for traffic_class in range(8):
        script.write(max_sdu(traffic_class), 100 + traffic_class)
    script.write(TIME_INCREMENT, 0x000D8000)
    script.write(stream_register(0, STREAM_CONFIG), 200)
    script.write(stream_register(0, METER_BURST), 300)
    script.event(EVENT_ACCESS_IN_RESET, 0, PORT_STATUS | (STATUS << 16))
    for port in range(NUM_PORTS):
        script.read(PORT_CONFIG + 4 * port, 0x00010003)
        script.read(cap_port(port), 64)
        script.read(gate_register(port, LIST_LENGTH), 1)
        script.read(gate_register(port, BASE_TIME_LOW), 0)
        script.read(gate_register(port, BASE_TIME_HIGH), 0)
    for traffic_class in range(8):
        script.read(max_sdu(traffic_class), 1522)
    script.read(TIME_INCREMENT, 0x000C0000)
    script.read(stream_register(0, STREAM_CONFIG), 0x000105F2)
    script.read(stream_register(0, METER_BURST), 0)
    script.clear_tallies()
    script.wait(2000)
    script.read(PORT_STATUS, ALL_UP)
    script.read(SCRATCH, 0x5A5A0FF0)

    # frames still pass after the stops
    learn_all(script)
    for port in range(NUM_PORTS):
        send(script, port, station((port + 1) % NUM_PORTS), pcp=7 * (port % 2))
    script.drain(2000)
    check_counters(script)



def check_buffer_empty(script):
    """With no frame in the relay every cell and descriptor is free and no queue holds a frame."""
    script.read(FREE_CELLS, 128)
    script.read(FREE_DESCRIPTORS, 64)
    for port in range(NUM_PORTS):
        script.read(queued_cells(port), 0)
        script.read(queue_status(port), 0)


def port_config(state=model.FORWARDING, priority=0, pvid=1):
    return (pvid << 16) | (priority << 4) | state


def fdb_entry(vlan_index, port_map, stream=model.NO_STREAM, static=True):
    return (int(static) << 24) | (stream << 16) | (port_map << 8) | vlan_index


def fdb_command(script, command, mac, entry=0, status=DONE):
    """One FDB command through the registers, polled once after it has had time to finish."""
    script.write(FDB_MAC_HIGH, mac >> 32)
    script.write(FDB_MAC_LOW, mac & 0xFFFFFFFF)
    script.write(FDB_ENTRY, entry)
    script.write(FDB_COMMAND, command)
    script.wait(1000)
    script.read(FDB_COMMAND, (status << 16) | command, 0x80030007)


def static_entry(script, mac, port_map, stream=model.NO_STREAM, vlan_index=0, status=DONE):
    fdb_command(script, WRITE_ENTRY, mac, fdb_entry(vlan_index, port_map, stream), status)
    way = script.relay.write_entry(mac, vlan_index, port_map, stream)
    assert (way is None) == (status == SET_FULL)


def sharing_stations(count, way, avoid=()):
    """Station addresses whose index in one way is equal and whose index in the other way differ."""
    other = 1 - way
    found = {}
    for number in range(1, 1 << 16):
        mac = 0x020000C00000 | number
        key = model.hash_way(way, mac, 0)
        found.setdefault(key, [])
        if all(model.hash_way(other, mac, 0) != model.hash_way(other, known, 0) for known in found[key]):
            found[key].append(mac)
        if len(found[key]) == count:
            return found[key]
    raise RuntimeError("no stations share an index")


def fdb(script):
    """Learning, unicast after learning, stations sharing a set, VLAN membership, port states, static entries."""
    relay = script.relay
    script.read(PORT_CONFIG, 0x00010003)
    script.read(VLAN_ENTRY, 0x803F0001)
    script.read(VLAN_ENTRY + 4, 0)
    script.read(FDB_CONTROL, 1)
    script.read(FDB_AGE_PERIOD, 190735)

    # a station is flooded until it has sent, and then reached by unicast
    send(script, 0, station(1))
    script.drain(1000)
    send(script, 1, station(0))
    script.drain(1000)
    send(script, 0, station(1), pcp=7, timing=TIMING_CUT)
    script.drain(1000)
    fdb_command(script, READ_BY_KEY, station(0))
    script.read(FDB_ENTRY, (1 << 31) | fdb_entry(0, 1 << 0, static=False), 0xFDFFFFFF)

    # a station that moves is learned on its new port
    send(script, 2, model.BROADCAST, source=station(0))
    script.drain(1000)
    send(script, 3, station(0))
    script.drain(1000)

    # three stations in one set of way 0 are all learned, a fourth that also fills way 1 is not
    first, second, third = sharing_stations(3, 0)
    for port, mac in ((1, first), (3, second), (4, third)):
        send(script, port, model.BROADCAST, source=mac)
        script.drain(1000)
    for port, mac in ((0, first), (0, second), (0, third)):
        send(script, port, mac)
    script.drain(1000)
    crowded = next(mac for mac in range(0x020000D00000, 0x020000E00000)
                   if model.hash_way(0, mac, 0) == model.hash_way(0, first, 0)
                   and model.hash_way(1, mac, 0) in (model.hash_way(1, second, 0), model.hash_way(1, third, 0))
                   and mac not in (first, second, third))
    send(script, 5, model.BROADCAST, source=crowded)
    script.drain(1000)
    script.read(FDB_LEARN_FULL, relay.learn_full)
    fdb_command(script, READ_BY_KEY, second)
    script.read(FDB_ENTRY, (1 << 31) | fdb_entry(0, 1 << 3, static=False), 0xFDFFFFFF)
    script.read(FDB_INDEX, (1 << 8) | model.hash_way(1, second, 0))

    # the refused learn count is written, and saturates
    script.write(FDB_LEARN_FULL, 0xFFFF)
    send(script, 5, model.BROADCAST, source=crowded)
    script.drain(1000)
    script.read(FDB_LEARN_FULL, 0xFFFF)
    script.write(FDB_LEARN_FULL, 0)
    relay.learn_full = 0
    send(script, 2, crowded)
    script.drain(1000)

    # static entries: unicast, a group address, a static entry that takes a dynamic one's place, a delete
    unicast = 0x020000AA0001
    group = 0x01005E000001
    static_entry(script, unicast, 1 << 4)
    static_entry(script, group, (1 << 1) | (1 << 3))
    static_entry(script, crowded, 1 << 5)
    send(script, 0, unicast)
    send(script, 5, group)
    send(script, 2, crowded)
    script.drain(1000)

    # read by index, a dynamic write into a full pair of sets, and a write of a known key in place
    script.write(FDB_INDEX, (1 << 8) | model.hash_way(1, second, 0))
    script.write(FDB_COMMAND, READ_BY_INDEX)
    script.wait(1000)
    script.read(FDB_COMMAND, READ_BY_INDEX, 0x80030007)
    script.read(FDB_MAC_LOW, second & 0xFFFFFFFF)
    script.read(FDB_MAC_HIGH, second >> 32)
    script.read(FDB_ENTRY, (1 << 31) | fdb_entry(0, 1 << 3, static=False), 0xFDFFFFFF)
    refused = next(mac for mac in range(0x020000E00000, 0x020000F00000)
                   if model.hash_way(0, mac, 0) == model.hash_way(0, first, 0)
                   and model.hash_way(1, mac, 0) == model.hash_way(1, second, 0))
    fdb_command(script, WRITE_ENTRY, refused, fdb_entry(0, 1 << 2, static=False), SET_FULL)
    assert relay.write_entry(refused, 0, 1 << 2, static=False) is None
    static_entry(script, unicast, (1 << 4) | (1 << 5))
    send(script, 1, unicast)
    script.drain(1000)
    fdb_command(script, DELETE_BY_KEY, unicast)
    relay.delete(unicast, 0)
    fdb_command(script, READ_BY_KEY, unicast, status=NOT_FOUND)
    fdb_command(script, DELETE_BY_KEY, unicast, status=NOT_FOUND)
    send(script, 0, unicast)
    script.drain(1000)

    # learning switched off
    script.write(FDB_CONTROL, 0)
    relay.learning = False
    send(script, 3, model.BROADCAST, source=station(3, 5))
    script.drain(1000)
    send(script, 0, station(3, 5))
    script.drain(1000)
    script.write(FDB_CONTROL, 1)
    relay.learning = True

    # VLAN membership and ingress filtering
    members = (1 << 0) | (1 << 1) | (1 << 2) | (1 << 5)
    script.write(VLAN_ENTRY + 4, (1 << 31) | (members << 16) | 10)
    relay.set_vlan(1, 10, members)
    send(script, 0, model.BROADCAST, vid=10, pcp=0)
    send(script, 3, model.BROADCAST, vid=10, pcp=0)
    send(script, 4, model.BROADCAST, vid=20, pcp=0)
    script.drain(1000)
    send(script, 1, station(3), vid=10, pcp=0)
    script.drain(1000)

    # PVID and default priority of untagged frames
    script.write(PORT_CONFIG + 4 * 5, port_config(priority=7, pvid=10))
    relay.pvid[5] = 10
    relay.default_priority[5] = 7
    send(script, 5, model.BROADCAST, timing=TIMING_CUT)
    script.drain(1000)
    script.write(PORT_CONFIG + 4 * 5, port_config())
    relay.pvid[5] = 1
    relay.default_priority[5] = 0

    # port states: blocking neither forwards nor learns, learning learns only, disabled does neither
    script.write(PORT_CONFIG + 4 * 2, port_config(model.BLOCKING))
    script.write(PORT_CONFIG + 4 * 4, port_config(model.LEARNING))
    script.write(PORT_CONFIG + 4 * 1, port_config(model.DISABLED))
    relay.port_state[2] = model.BLOCKING
    relay.port_state[4] = model.LEARNING
    relay.port_state[1] = model.DISABLED
    send(script, 2, model.BROADCAST, source=station(2, 5))
    send(script, 4, model.BROADCAST, source=station(4, 5))
    send(script, 1, model.BROADCAST, source=station(1, 5))
    send(script, 0, model.BROADCAST)
    script.drain(1000)
    for port in (1, 2, 4):
        script.write(PORT_CONFIG + 4 * port, port_config())
        relay.port_state[port] = model.FORWARDING
    send(script, 0, station(4, 5))
    send(script, 3, station(2, 5))
    script.drain(1000)
    send(script, 5, station(1, 5))
    script.drain(1000)

    # aging registers; a removal takes at least two periods of 65,536 core cycles
    script.write(FDB_AGE_PERIOD, 0)
    script.read(FDB_AGE_PERIOD, 0)
    script.write(FDB_AGE_PERIOD, 190735)
    script.write(FDB_COMMAND, 5, error=True)
    script.read(0x2020, error=True)
    script.read(0x1018, error=True)
    for port in range(NUM_PORTS):
        script.read(counter(RX_GOOD, port), script.received[port][0])
        script.read(counter(DROP_FILTER, port), script.filtered[port])


def psfp(script):
    """Maximum SDU, stream gate, meter and internal priority of streams named by static entries."""
    learn_all(script)
    script.read(STREAM_COUNT, model.NUM_STREAMS)
    script.read(stream_register(0, STREAM_CONFIG), 0x000105F2)
    script.read(stream_register(model.NUM_STREAMS, STREAM_CONFIG), error=True)
    streams = script.relay.streams
    targets = {1: 3, 2: 4, 3: 5, 4: 2}
    macs = {stream: 0x020000B00000 | stream for stream in targets}
    for stream, port in targets.items():
        static_entry(script, macs[stream], 1 << port, stream)

    # maximum SDU: stored frames above it are dropped, cut-through frames are cut short
    script.write(stream_register(1, STREAM_CONFIG), (1 << 16) | 200)
    streams[1].max_sdu = 200
    send(script, 0, macs[1], length=150)
    script.drain(1000)
    send(script, 0, macs[1], length=300)
    script.drain(1000)
    send(script, 1, macs[1], length=300, pcp=7, timing=TIMING_CUT)
    script.drain(1000)
    send(script, 1, macs[1], length=200, pcp=7, timing=TIMING_CUT)
    script.drain(1000)

    # stream gate
    script.write(stream_register(2, STREAM_CONFIG), 1522)
    streams[2].gate_open = False
    send(script, 0, macs[2], pcp=7)
    script.drain(1000)
    script.write(stream_register(2, STREAM_CONFIG), (1 << 16) | 1522)
    streams[2].gate_open = True
    send(script, 0, macs[2], pcp=7)
    script.drain(1000)

    # meter with no refill: frames pass while the count is not negative, and each end charges its length
    script.write(stream_register(3, METER_RATE), 0)
    script.write(stream_register(3, METER_BURST), 1000)
    script.write(stream_register(3, METER_TOKENS), 500 * 256)
    script.write(stream_register(3, STREAM_CONFIG), (1 << 31) | (1 << 16) | 1522)
    streams[3].meter_on = True
    streams[3].tokens = 500
    for number in range(5):
        send(script, 0, macs[3], length=200)
    script.drain(1000)
    script.read(stream_register(3, METER_TOKENS), (streams[3].tokens * 256) & 0xFFFFFFFF)
    script.write(stream_register(3, METER_RATE), 0xFFFF)
    script.wait(8000)
    script.read(stream_register(3, METER_TOKENS), 1000 * 256)
    streams[3].tokens = 1000
    send(script, 0, macs[3], length=200)
    script.drain(1000)

    # internal priority value: an untagged frame of the stream is taken as class 7 and cut through
    script.write(stream_register(4, STREAM_CONFIG), (7 << 24) | (1 << 20) | (1 << 16) | 1522)
    streams[4].priority = 7
    send(script, 0, macs[4], length=200, timing=TIMING_CUT)
    script.drain(1000)

    # the other streams each drop a frame under a closed gate and pass one under an open gate
    others = [stream for stream in range(model.NUM_STREAMS) if stream not in (1, 2, 3)]
    for stream in others:
        if stream not in macs:
            macs[stream] = 0x020000B00000 | stream
            static_entry(script, macs[stream], 1 << (stream % NUM_PORTS), stream)
    for gate_open in (False, True):
        for stream in others:
            config = (7 << 24) | (1 << 20) | 1522 if stream == 4 else 1522
            script.write(stream_register(stream, STREAM_CONFIG), config | (int(gate_open) << 16))
            streams[stream].gate_open = gate_open
        for stream in others:
            send(script, (stream + 3) % NUM_PORTS, macs[stream], pcp=0)
        script.drain(1000)
    # each of these streams passes a second frame, so that its passed count (2)
    # and dropped count (1) share no bit and a read of one cannot return the
    # other's bits
    for stream in others:
        send(script, (stream + 3) % NUM_PORTS, macs[stream], pcp=0)
    script.drain(1000)

    for stream in range(model.NUM_STREAMS):
        script.read(stream_register(stream, FRAMES_PASSED), streams[stream].passed)
        script.read(stream_register(stream, FRAMES_DROPPED), streams[stream].dropped)
    script.write(stream_register(1, FRAMES_PASSED), 0, error=True)

    # meter registers of every stream hold their own values
    for stream in range(model.NUM_STREAMS):
        script.write(stream_register(stream, METER_RATE), 0x0100 + stream)
        script.write(stream_register(stream, METER_BURST), 0x0400 + 17 * stream)
    for stream in range(model.NUM_STREAMS):
        script.read(stream_register(stream, METER_RATE), 0x0100 + stream)
        script.read(stream_register(stream, METER_BURST), 0x0400 + 17 * stream)


def testmode(script):
    """Test mode with scan_en low: every domain on test_clk and every reset taken from its pin."""
    # the core runs at the 40 ns of test_clk, so a port returns 300 core cycles later than usual
    return_ns = 300 * 40 + 1000
    script.event(EVENT_PASS_THROUGH, 3)
    script.read(ID_REGISTER, ID_VALUE)
    script.write(SCRATCH, 0x3C3CA5A5)
    script.read(SCRATCH, 0x3C3CA5A5)
    script.read(PORT_STATUS, ALL_UP)
    learn_all(script)
    for port in range(NUM_PORTS):
        send(script, port, station((port + 1) % NUM_PORTS), pcp=(7, 0)[port % 2])
    script.drain(1000)

    # frames 2 bytes apart on every port, so each next header comes about 50 core cycles after a frame end
    for number in range(4):
        for port in range(NUM_PORTS):
            send(script, port, station((port + 1) % NUM_PORTS), gap=2)
    script.drain(1000)

    # each port reset reads as down at once and is answered normally in the first host cycle after it
    for port in range(NUM_PORTS):
        script.event(EVENT_RX_RESET, (20 << 4) | port, PORT_STATUS)
        script.event(EVENT_TX_RESET, (20 << 4) | port, PORT_STATUS)
    script.event(EVENT_HOST_RESET_BUS)
    script.wait(return_ns)
    script.read(PORT_STATUS, ALL_UP)
    for port in range(NUM_PORTS):
        send(script, port, station((port + 2) % NUM_PORTS), length=100, pcp=(0, 7)[port % 2])
    script.drain(1000)
    script.event(EVENT_PASS_THROUGH, 2)
    check_counters(script)
    check_buffer_empty(script)


CASES = {
    "selftest": selftest,
    "workload": workload,
    "cutthrough": cutthrough,
    "badfcs": badfcs,
    "resets": resets,
    "clockstop": clockstop,
    "admission": admission,
    "passthrough": passthrough,
    "gates": gates,
    "regport": regport,
    "fdb": fdb,
    "psfp": psfp,
    "testmode": testmode,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all but selftest)")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    arguments = parser.parse_args()
    names = arguments.names or [name for name in CASES if name != "selftest"]
    for name in names:
        if name not in CASES:
            sys.exit(f"unknown case {name}")
        script = Script(name, model.Relay())
        CASES[name](script)
        script.save(os.path.join(arguments.out, f"{name}.hex"))
        print(f"{name}: {script.frames} frames, {len(script.words)} words")


if __name__ == "__main__":
    main()
