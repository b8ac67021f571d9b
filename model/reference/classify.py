# Classification of one descriptor against the mirror, as a lane walks it

from collections import namedtuple

from .mirror import KIND_TEID, KIND_UE
from .pfcp import IF_ACCESS, IF_CORE

HIT = 0
NO_SESSION = 1
NO_RULE = 2
WALK_LIMIT = 3
WALK_LIMIT_DEFAULT = 64

Descriptor = namedtuple("Descriptor", "src_if teid_valid qfi_valid qfi tos teid src_ipv4 dst_ipv4")


def uplink(teid, source, destination=0x08080808, qfi=None, tos=0):
    return Descriptor(IF_ACCESS, 1, int(qfi is not None), qfi or 0, tos, teid, source, destination)


def downlink(ue, source=0x08080808, tos=0, src_if=IF_CORE):
    return Descriptor(src_if, 0, 0, 0, tos, 0, source, ue)


def pack_descriptor(d):
    word = d.src_if & 0xF
    word = word << 1 | d.teid_valid
    word = word << 1 | d.qfi_valid
    word = word << 6 | (d.qfi & 0x3F)
    word = word << 8 | (d.tos & 0xFF)
    word = word << 12
    word = word << 32 | d.teid
    word = word << 32 | d.src_ipv4
    word = word << 32 | d.dst_ipv4
    return word


def pack_result(status, host_check=0, session=0, pdr_id=0, apply_action=0, dest_if=0):
    word = status
    word = word << 1 | host_check
    word = word << 10 | session
    word = word << 16 | pdr_id
    word = word << 16 | apply_action
    word = word << 4 | dest_if
    return word << 15


def host_check_of(result):
    return result >> 61 & 1


def lookup_key(d):
    if d.src_if == IF_ACCESS and d.teid_valid:
        return (KIND_TEID, d.teid)
    return (KIND_UE, d.dst_ipv4)


def carries(pdr, key):
    if key[0] == KIND_TEID:
        return pdr.has_teid and pdr.teid == key[1]
    return pdr.has_ue


def matches(pdr, session, d):
    if pdr.src_if != d.src_if:
        return False
    if pdr.has_teid and not (d.teid_valid and d.teid == pdr.teid):
        return False
    if pdr.has_ue:
        address = d.src_ipv4 if pdr.src_if == IF_ACCESS else d.dst_ipv4
        if session.ue is None or address != session.ue:
            return False
    if pdr.qfi is not None and not (d.qfi_valid and d.qfi == pdr.qfi):
        return False
    if pdr.has_tos:
        value, mask = pdr.tos
        if d.tos & mask != value & mask:
            return False
    return True


def walk(mirror, d, walk_limit=WALK_LIMIT_DEFAULT):
    """(status, session, matched PDR or None, rules compared)."""
    key = lookup_key(d)
    session = mirror.keys.get(key)
    if session is None:
        return NO_SESSION, None, None, 0
    carried = False
    compared = 0
    for pdr in session.rules():
        if compared == walk_limit:
            return (WALK_LIMIT if carried else NO_SESSION), session, None, compared
        compared += 1
        carried = carried or carries(pdr, key)
        if matches(pdr, session, d):
            return (HIT if carried else NO_SESSION), session, pdr, compared
    return (NO_RULE if carried else NO_SESSION), session, None, compared


def classify(mirror, d, walk_limit=WALK_LIMIT_DEFAULT):
    status, session, pdr, _ = walk(mirror, d, walk_limit)
    if status == NO_SESSION:
        return pack_result(NO_SESSION)
    if status != HIT:
        return pack_result(status, session=session.index)
    # A rule whose FAR the session does not hold is left to the host
    far = session.fars.get(pdr.far_id)
    if far is None:
        return pack_result(HIT, 1, session.index, pdr.pdr_id)
    return pack_result(HIT, int(pdr.host_check), session.index, pdr.pdr_id, far.apply_action, far.dest_if)
