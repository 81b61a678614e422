"""Frame-level reference model of the Galeras-TSW relay."""

import zlib

NUM_PORTS = 6
NUM_VLANS = 16
NUM_STREAMS = 16
FDB_SETS = 256
NO_STREAM = 63
BROADCAST = 0xFFFFFFFFFFFF
TPID = 0x8100
MIN_LENGTH = 64
MAX_LENGTH = 1522

# outcome of one frame at one egress port, as the bench reads it
ABSENT = 0
INTACT = 1
SHORTENED = 2
INTACT_OR_ABSENT = 3
ANY = 4
SHORTENED_OR_ABSENT = 5

# port states
DISABLED = 0
BLOCKING = 1
LEARNING = 2
FORWARDING = 3


def fcs(data):
    return zlib.crc32(bytes(data)).to_bytes(4, "little")


def mac_bytes(address):
    return address.to_bytes(6, "big")


def build_frame(destination, source, frame_id, length=64, vid=None, pcp=0, fill=0):
    """A frame of length bytes, FCS included, that carries its identifier after the EtherType."""
    header = mac_bytes(destination) + mac_bytes(source)
    if vid is not None:
        header += TPID.to_bytes(2, "big") + ((pcp << 13) | vid).to_bytes(2, "big")
    header += (0x88B5).to_bytes(2, "big")
    payload = bytearray(b"GT" + frame_id.to_bytes(2, "big"))
    state = (frame_id * 2654435761 + fill * 40503 + 1) & 0xFFFFFFFF
    while len(header) + len(payload) < length - 4:
        state = (state * 1103515245 + 12345) & 0xFFFFFFFF
        payload.append((state >> 16) & 0xFF)
    body = header + bytes(payload[:max(0, length - 4 - len(header))])
    return body + fcs(body)


def corrupt_fcs(frame):
    return frame[:-1] + bytes([frame[-1] ^ 0x01])


def parse(frame):
    destination = int.from_bytes(frame[0:6], "big")
    source = int.from_bytes(frame[6:12], "big")
    tagged = int.from_bytes(frame[12:14], "big") == TPID
    tci = int.from_bytes(frame[14:16], "big") if tagged else 0
    return destination, source, tagged, tci >> 13, tci & 0xFFF


def is_group(address):
    return bool((address >> 40) & 1)


def hash_way(way, mac, vlan_index):
    """Set of a key {VLAN index, MAC} in one way: the exclusive OR of the address bytes and the VLAN index
    for way 0, a CRC-8 (polynomial 0x1D, from key bit 51 down to bit 0) for way 1."""
    if way == 0:
        result = vlan_index & 0xF
        for index in range(6):
            result ^= (mac >> (8 * index)) & 0xFF
        return result
    key = ((vlan_index & 0xF) << 48) | mac
    crc = 0
    for bit_index in range(51, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((key >> bit_index) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x1D
    return crc


class Stream:
    def __init__(self):
        self.max_sdu = MAX_LENGTH
        self.gate_open = True
        self.priority = None
        self.meter_on = False
        self.tokens = 0
        self.passed = 0
        self.dropped = 0


class Entry:
    def __init__(self, mac, vlan_index, port_map, stream, static, time_ns):
        self.mac = mac
        self.vlan_index = vlan_index
        self.port_map = port_map
        self.stream = stream
        self.static = static
        self.time_ns = time_ns


class Decision:
    def __init__(self):
        self.egress = set()
        self.cut_through = False
        self.traffic_class = 0
        self.reason = ""
        self.stream = NO_STREAM
        self.oversize = False


class Relay:
    def __init__(self):
        self.reset()

    def reset(self):
        self.port_state = [FORWARDING] * NUM_PORTS
        self.pvid = [1] * NUM_PORTS
        self.default_priority = [0] * NUM_PORTS
        self.vlans = [None] * NUM_VLANS
        self.vlans[0] = (1, (1 << NUM_PORTS) - 1)
        self.ways = [[None] * FDB_SETS for _ in range(2)]
        self.learning = True
        self.aging = True
        self.aging_ns = None
        self.learn_full = 0
        self.streams = [Stream() for _ in range(NUM_STREAMS)]

    # configuration

    def set_vlan(self, index, vid, members):
        self.vlans[index] = (vid, members) if members is not None else None

    def vlan_index(self, vid):
        for index, entry in enumerate(self.vlans):
            if entry is not None and entry[0] == vid:
                return index
        return None

    def find(self, mac, vlan_index):
        for way in range(2):
            entry = self.ways[way][hash_way(way, mac, vlan_index)]
            if entry is not None and entry.mac == mac and entry.vlan_index == vlan_index:
                return way, entry
        return None, None

    def write_entry(self, mac, vlan_index, port_map, stream=NO_STREAM, static=True):
        """The host's write command: the way holding the key, else a free way, else a dynamic one for a
        static entry. Returns the way, or None when the set is full."""
        way, entry = self.find(mac, vlan_index)
        choices = [way] if entry is not None else []
        choices += [way for way in range(2) if self.ways[way][hash_way(way, mac, vlan_index)] is None]
        if static:
            choices += [way for way in range(2)
                        if self.ways[way][hash_way(way, mac, vlan_index)] is not None
                        and not self.ways[way][hash_way(way, mac, vlan_index)].static]
        if not choices:
            return None
        way = choices[0]
        self.ways[way][hash_way(way, mac, vlan_index)] = Entry(mac, vlan_index, port_map, stream, static, 0)
        return way

    def delete(self, mac, vlan_index):
        way, entry = self.find(mac, vlan_index)
        if entry is not None:
            self.ways[way][hash_way(way, mac, vlan_index)] = None
        return entry is not None

    def age(self, now_ns):
        if not self.aging or self.aging_ns is None:
            return
        for way in range(2):
            for index, entry in enumerate(self.ways[way]):
                if entry is not None and not entry.static and now_ns - entry.time_ns > 2 * self.aging_ns:
                    self.ways[way][index] = None

    def learn(self, port, source, vlan_index, now_ns):
        if is_group(source) or not self.learning:
            return
        way, entry = self.find(source, vlan_index)
        if entry is not None:
            if not entry.static:
                entry.port_map = 1 << port
                entry.time_ns = now_ns
            return
        for way in range(2):
            index = hash_way(way, source, vlan_index)
            if self.ways[way][index] is None:
                self.ways[way][index] = Entry(source, vlan_index, 1 << port, NO_STREAM, False, now_ns)
                return
        self.learn_full += 1

    # forwarding

    def decide(self, port, frame, good=True, busy=(), now_ns=0):
        """Forwarding decision for a frame received on port; learning is applied for a good frame."""
        decision = Decision()
        self.age(now_ns)
        destination, source, tagged, pcp, vid = parse(frame)
        if not tagged:
            pcp = self.default_priority[port]
        if not tagged or vid == 0:
            vid = self.pvid[port]
        decision.traffic_class = pcp
        state = self.port_state[port]
        vlan_index = self.vlan_index(vid)
        if state in (DISABLED, BLOCKING):
            decision.reason = "ingress port state"
            return decision
        if vlan_index is None:
            decision.reason = "unknown VLAN"
            return decision
        members = self.vlans[vlan_index][1]
        if not (members >> port) & 1:
            decision.reason = "ingress filtering"
            return decision
        if good and len(frame) >= MIN_LENGTH and len(frame) <= MAX_LENGTH:
            self.learn(port, source, vlan_index, now_ns)
        if state == LEARNING:
            decision.reason = "ingress port learning"
            return decision
        port_map = None
        way, entry = self.find(destination, vlan_index)
        if entry is not None and (entry.static or not is_group(destination)):
            port_map = entry.port_map
            decision.stream = entry.stream
        if port_map is None:
            port_map = members
        port_map &= members
        port_map &= ~(1 << port)
        for egress in range(NUM_PORTS):
            if (port_map >> egress) & 1 and self.port_state[egress] == FORWARDING:
                decision.egress.add(egress)
        if not decision.egress:
            decision.reason = "no egress port"
            return decision
        if decision.stream < NUM_STREAMS:
            stream = self.streams[decision.stream]
            if stream.priority is not None:
                decision.traffic_class = stream.priority
            if not stream.gate_open or (stream.meter_on and stream.tokens < 0):
                decision.egress = set()
                decision.reason = "stream gate closed" if not stream.gate_open else "meter"
                stream.dropped += 1
                return decision
            if len(frame) > stream.max_sdu:
                decision.oversize = True
                stream.dropped += 1
            else:
                stream.passed += 1
            if stream.meter_on and not decision.oversize:
                stream.tokens -= len(frame)
        decision.cut_through = decision.traffic_class >= 6 and not set(busy) & decision.egress
        return decision

    def outcomes(self, port, frame, good=True, busy=(), now_ns=0):
        """Per egress outcome codes and whether the frame is cut through."""
        decision = self.decide(port, frame, good, busy, now_ns)
        result = [ABSENT] * NUM_PORTS
        for egress in decision.egress:
            if good and not decision.oversize:
                result[egress] = INTACT
            elif decision.cut_through:
                result[egress] = SHORTENED
            else:
                result[egress] = ABSENT
        return result, decision
