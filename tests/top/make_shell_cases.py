#!/usr/bin/env python3
# ============================================================================
# make_shell_cases.py
# Writes the top-level PHY management and event cases
# ============================================================================

"""Writes tests/cases/top/mdio_*.json and the reset and event cases of the
shell revision.

    python3 tests/top/make_shell_cases.py           write every case
    python3 tests/top/make_shell_cases.py --check   fail if a file differs
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from make_cal_cases import IDENTITY, factor_set, scene, word, write_cases  # noqa: E402

GENERATOR = 'tests/top/make_shell_cases.py'
ID_VALUE = 0x52445001
FACTOR_ONE = 0x40000000
THRESHOLD_RESET = 0x1FFFFF

# MDIO_STATUS bits
BUSY, LAST_READ, READ_UNANSWERED, PHY_RESET, POLL_UNANSWERED = (1 << bit for bit in (31, 30, 29, 28, 27))

# PHY_CONTROL fields, poll register 1 after a reset
HOLD, POLL = 1 << 0, 1 << 1
PHY_CONTROL_RESET = 1 << 16

# IRQ_STATUS bits
FRAME_OUTPUT, FRAME_DROPPED, LINK_RESTART, ARP_DROPPED, LINK_CHANGE = (1 << bit for bit in range(5))
IRQ_BITS = 0x1F

# PHY model: address, register reset values and basic mode status with
# the link bit
PHY = 1
BMCR_RESET = 0x1140
BMSR = 0x7949
BMSR_LINK = BMSR | 0x0004
PHY_ID = (0x2000, 0x5C90)

# Poll interval and frame, in ns
POLL_NS = 65536 * 20
FRAME_NS = 64 * 420

# First MDC rise of a command's frame after the SCLK edge of its request
# with the controller idle: up to 4 ctrl cycles to the write of
# MDIO_COMMAND, 1 to the frame start and 10 to the rise
START_LATENCY_NS = 16 * 20


def command(read, address, register, data=0, start=True):
    return (start << 31) | (read << 30) | (address << 21) | (register << 16) | data


def phy_control(poll=False, address=PHY, register=1, hold=False):
    return (HOLD if hold else 0) | (POLL if poll else 0) | (address << 8) | (register << 16)


def make_case(description, frames, host, output, timeout_us, settings=None, rx=None):
    case = {'description': description + ' Written by %s.' % GENERATOR, 'geometry': 'test',
            'settings': settings or {'threshold': 20000}, 'frames': frames}
    if rx:
        case['rx'] = rx
    case.update({'host': host, 'output': output, 'timeout_us': timeout_us})
    return case


def frame(index, hold=None, **extra):
    entry = {'number': 1200 + index, 'scene': scene(index)}
    if hold is not None:
        entry['hold'] = hold
    entry.update(extra)
    return entry


# ---------------------------------------------------------------------------
# Host step groups
# ---------------------------------------------------------------------------

def release_phy(control=0):
    """PHY out of reset and its wait, with the given poll settings."""
    return [['write', 'PHY_CONTROL', control],
            ['poll', 'MDIO_STATUS', 0, PHY_RESET],
            ['phy_wait_ready']]


def run_command(value, status=0):
    """A host command written and waited for, with MDIO_STATUS after it."""
    return [['write', 'MDIO_COMMAND', value],
            ['poll', 'MDIO_STATUS', 0, BUSY],
            ['read', 'MDIO_STATUS', status]]


def read_answered(register, value):
    return run_command(command(1, PHY, register), LAST_READ | value)


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def host_read_write():
    host = [
        ['read', 'MDIO_STATUS', 0],
        ['read', 'PHY_CONTROL', PHY_CONTROL_RESET],
        ['read', 'PHY_STATUS', 0],
        ['read', 'MDIO_COMMAND', 0],
        ['pin', 'eth_rst_n', 1],
        ['pin', 'eth_mdc', 0],
        ['phy_set', 0, 0x3100],
        ['phy_set', 16, 0x0000],
        ['phy_mark'],
        None,

        # Write, busy refusal and read-back of the fields
        ['write', 'MDIO_COMMAND', command(0, PHY, 0, 0x0140)],
        ['read', 'MDIO_STATUS', BUSY, BUSY | PHY_RESET],
        ['read', 'MDIO_COMMAND', command(0, PHY, 0, 0x0140, start=False)],
        ['write', 'MDIO_COMMAND', command(1, PHY, 2), 'error'],
        ['read', 'MDIO_COMMAND', command(0, PHY, 0, 0x0140, start=False)],
        ['poll', 'MDIO_STATUS', 0, BUSY],
        ['read', 'MDIO_STATUS', 0],
        ['phy_expect', 0, 0x0140],
        ['phy_count', 'writes', 1],
        ['phy_count', 'frames', 1],
        None,

        # Reads at both ends of the PHY's output delay
        ['phy_delay', 300],
    ] + read_answered(0, 0x0140) + [
        ['phy_delay', 0],
    ] + read_answered(2, PHY_ID[0]) + read_answered(3, PHY_ID[1]) + [
        ['phy_delay', 150],
        ['phy_link', 1],
    ] + read_answered(1, BMSR_LINK) + [
        ['phy_count', 'reads', 4],
        None,

        # Every data bit both ways
    ] + run_command(command(0, PHY, 16, 0xA5C3), BMSR_LINK) + [
        ['phy_expect', 16, 0xA5C3],
        ['phy_delay', 300],
    ] + read_answered(16, 0xA5C3) + run_command(command(0, PHY, 16, 0x5A3C), 0xA5C3) + [
        ['phy_expect', 16, 0x5A3C],
        ['phy_delay', 0],
    ] + read_answered(16, 0x5A3C) + [
        None,

        # Fields stored without a start
        ['phy_mark'],
        ['write', 'MDIO_COMMAND', command(1, PHY, 3, start=False)],
        ['read', 'MDIO_STATUS', LAST_READ | 0x5A3C],
        ['read', 'MDIO_COMMAND', command(1, PHY, 3, start=False)],
        ['wait_us', 30],
        ['phy_count', 'rises', 0],
        ['read', 'IRQ_STATUS', 0, LINK_CHANGE],
        ['read', 'PHY_STATUS', 0],
    ]
    return make_case(
        'Host writes and reads of PHY registers with the PHY answering 0, 150 and 300 ns after MDC '
        'rises: the four registers hold their defaults after the PHY\'s wait, MDIO_STATUS shows busy '
        'while a command runs, a second command while busy is refused with the error bit, the read data of every '
        'read and the PHY register file after every write are exact, and a write with bit 31 clear '
        'stores its fields and starts no frame.',
        [frame(0)], host, [{'gap': [0, None]}, {'frame': 0}], 1500)


def poll_command():
    host = release_phy(phy_control(poll=True)) + [
        ['phy_link', 1],
        ['phy_delay', 300],
        ['phy_mark'],
        None,

        # Command written right after the first poll frame starts
        ['split_write', 'MDIO_COMMAND', command(1, PHY, 2)],
        ['phy_wait_burst'],
        ['finish_write_timed'],
        ['read', 'MDIO_STATUS', BUSY, BUSY],
        ['mdio_wait', 'read', PHY, 2, FRAME_NS - 1000, FRAME_NS + START_LATENCY_NS],
        ['poll', 'MDIO_STATUS', 0, BUSY],
        ['read', 'MDIO_STATUS', LAST_READ | PHY_ID[0]],
        ['read', 'PHY_STATUS', (1 << 16) | BMSR_LINK],
        ['read', 'IRQ_STATUS', LINK_CHANGE, LINK_CHANGE],
        ['phy_count', 'reads', 2],
        None,

        # Command with the controller idle
        ['split_write', 'MDIO_COMMAND', command(1, PHY, 3)],
        ['finish_write_timed'],
        ['mdio_wait', 'read', PHY, 3, 0, START_LATENCY_NS],
        ['poll', 'MDIO_STATUS', 0, BUSY],
        ['read', 'MDIO_STATUS', LAST_READ | PHY_ID[1]],
        None,

        # Command written in the middle of the second poll frame
        ['phy_wait_burst'],
        ['wait_us', 12],
        ['split_write', 'MDIO_COMMAND', command(0, PHY, 17, 0x0F0F)],
        ['finish_write_timed'],
        ['mdio_wait', 'write', PHY, 17, 0, FRAME_NS + START_LATENCY_NS],
        ['poll', 'MDIO_STATUS', 0, BUSY],
        ['read', 'MDIO_STATUS', PHY_ID[1]],
        ['read', 'PHY_STATUS', (2 << 16) | BMSR_LINK],
        ['phy_expect', 17, 0x0F0F],
        ['phy_count', 'reads', 4],
        ['phy_count', 'writes', 1],
    ]
    return make_case(
        'A host read whose request is made 50 ns after the first MDC rise of a poll frame waits '
        'for that poll frame only, and its first MDC rise comes at least 25.88 us and at most one '
        'frame (26.88 us) and 16 ctrl cycles after the SCLK edge of its request. A command with the '
        'controller idle starts within the 16 ctrl cycles (4 to the write of MDIO_COMMAND, 1 to the '
        'frame start, 11 to the first MDC rise), and a write in the middle of a later poll frame '
        'waits for it. The first poll finds the link up, counts one answered poll '
        'in PHY_STATUS and sets IRQ_STATUS bit 4, and the read data are exact with the PHY '
        'answering 300 ns after MDC rises.',
        [frame(0)], host, [{'gap': [0, None]}, {'frame': 0}], 4000)


def link_change():
    def after_poll(count, link, changed):
        return [['poll', 'PHY_STATUS', count << 16, 0xFFFF0000],
                ['read', 'PHY_STATUS', (count << 16) | (BMSR_LINK if link else BMSR)],
                ['read', 'IRQ_STATUS', LINK_CHANGE if changed else 0, IRQ_BITS],
                ['pin', 'irq_n', 0 if changed else 1]]

    host = release_phy(phy_control(poll=True)) + [
        ['write', 'IRQ_ENABLE', LINK_CHANGE],
        ['wait_pass', 1], ['wait_idle', 5000],
        ['write', 'IRQ_STATUS', IRQ_BITS],
        ['read', 'IRQ_STATUS', 0, IRQ_BITS],
        ['pin', 'irq_n', 1],
        None,

        # First poll with the link down, equal to the reset value
    ] + after_poll(1, False, False) + [
        None,

        # Link up, then unchanged
        ['phy_link', 1],
    ] + after_poll(2, True, True) + [
        ['write', 'IRQ_STATUS', LINK_CHANGE],
        ['read', 'IRQ_STATUS', 0, IRQ_BITS],
        ['pin', 'irq_n', 1],
    ] + after_poll(3, True, False) + [
        None,

        # Link down, and the bit kept by a clear of the other bits
        ['phy_link', 0],
    ] + after_poll(4, False, True) + [
        ['write', 'IRQ_STATUS', IRQ_BITS & ~LINK_CHANGE],
        ['read', 'IRQ_STATUS', LINK_CHANGE, IRQ_BITS],
        ['write', 'IRQ_ENABLE', 0],
        ['pin', 'irq_n', 1],
        ['write', 'IRQ_ENABLE', LINK_CHANGE],
        ['pin', 'irq_n', 0],
        ['write', 'IRQ_STATUS', LINK_CHANGE],
        ['read', 'IRQ_STATUS', 0, IRQ_BITS],
        ['pin', 'irq_n', 1],
    ]
    return make_case(
        'Polls of PHY register 1 while the PHY\'s link status goes up, stays up and goes down: '
        'PHY_STATUS holds each polled value and the count of answered polls, IRQ_STATUS bit 4 is '
        'set at each change and not by the first poll with the link down or an unchanged value, '
        'irq_n is low while bit 4 and IRQ_ENABLE bit 4 are set, a write of 1 to bit 4 clears it '
        'and a write of 1 to the other bits leaves it.',
        [frame(0)], host, [{'gap': [0, None]}, {'frame': 0}], 7500)


def phy_reset_held():
    command_word = command(1, PHY, 1)
    stored = command(1, PHY, 1, start=False)
    host = [
        ['phy_link', 1],
        ['phy_mark'],

        # A host read cut by the hold
        ['write', 'MDIO_COMMAND', command_word],
        ['write', 'PHY_CONTROL', phy_control(poll=True, hold=True)],
        ['read', 'MDIO_STATUS', LAST_READ | READ_UNANSWERED | PHY_RESET],
        ['phy_count', 'reads', 0],
        None,

        # Held: commands refused and no poll
        ['read', 'PHY_CONTROL', phy_control(poll=True, hold=True)],
        ['write', 'MDIO_COMMAND', command(0, PHY, 0, 0x0800), 'reset'],
        ['read', 'MDIO_COMMAND', stored],
        ['phy_mark'],
        ['wait_us', 2 * POLL_NS / 1000.0 + 100],
        ['phy_count', 'rises', 0],
        ['pin', 'eth_rst_n', 0],
        ['pin', 'eth_mdc', 0],
        ['read', 'PHY_STATUS', 0],
        ['read', 'MDIO_STATUS', LAST_READ | READ_UNANSWERED | PHY_RESET],
        ['read', 'IRQ_STATUS', 0, LINK_CHANGE],
        None,

        # Released: refused in the reset count and in the wait, then done
        ['write', 'PHY_CONTROL', phy_control(poll=True)],
        ['write', 'MDIO_COMMAND', command_word, 'reset'],
        ['pin', 'eth_rst_n', 0],
        ['wait_us', 3],
        ['write', 'MDIO_COMMAND', command_word, 'reset'],
        ['pin', 'eth_rst_n', 1],
        ['read', 'MDIO_STATUS', LAST_READ | READ_UNANSWERED | PHY_RESET],
        ['poll', 'MDIO_STATUS', 0, PHY_RESET],
        ['phy_count', 'rises', 0],
        ['phy_count', 'resets', 1],
    ] + read_answered(1, BMSR_LINK) + [
        ['poll', 'PHY_STATUS', 1 << 16, 0xFFFF0000],
        ['read', 'PHY_STATUS', (1 << 16) | BMSR_LINK],
        ['read', 'IRQ_STATUS', LINK_CHANGE, LINK_CHANGE],
        None,

        # A poll cut by the hold
        ['phy_wait_burst'],
        ['write', 'PHY_CONTROL', phy_control(poll=True, hold=True)],
        ['read', 'MDIO_STATUS', LAST_READ | POLL_UNANSWERED | PHY_RESET | BMSR_LINK],
        ['read', 'PHY_STATUS', (1 << 16) | BMSR_LINK],
    ]
    return make_case(
        'PHY_CONTROL bit 0 set during a host read ends it with busy clear and the no-answer bit, '
        'then holds eth_rst_n low with poll enabled and the PHY\'s link up: commands are refused '
        'with 0xA3 and stored nowhere, MDIO_STATUS bit 28 is set, and over two poll intervals MDC '
        'never rises, PHY_STATUS stays zero and IRQ_STATUS bit 4 stays clear. After the bit is '
        'cleared, commands are refused through the reset count and the post-reset wait, then a '
        'read is answered and the next poll sets bit 4. The bit set during a later poll ends it '
        'with MDIO_STATUS bit 27 and PHY_STATUS unchanged.',
        [frame(0)], host, [{'gap': [0, None]}, {'frame': 0}], 8000)


def wrong_address():
    host = release_phy(phy_control(poll=True, address=5)) + [
        ['phy_link', 1],
    ] + read_answered(2, PHY_ID[0]) + [
        ['phy_mark'],
        ['poll', 'MDIO_STATUS', POLL_UNANSWERED, POLL_UNANSWERED],
        ['read', 'MDIO_STATUS', LAST_READ | POLL_UNANSWERED | PHY_ID[0]],
        ['read', 'PHY_STATUS', 0],
        ['read', 'IRQ_STATUS', 0, LINK_CHANGE],
        ['phy_count', 'other', 1],
        ['phy_count', 'reads', 0],
        None,

        # Host read and write to an address without a PHY
    ] + run_command(command(1, 7, 2), LAST_READ | READ_UNANSWERED | POLL_UNANSWERED | PHY_ID[0]) + [
        ['phy_set', 0, 0x1000],
    ] + run_command(command(0, 7, 0, 0x0800), READ_UNANSWERED | POLL_UNANSWERED | PHY_ID[0]) + [
        ['phy_expect', 0, 0x1000],
        ['phy_count', 'other', 3],
        ['phy_wait_burst'],
        ['wait_us', FRAME_NS / 1000.0 + 2],
        ['phy_count', 'other', 4],
        ['read', 'PHY_STATUS', 0],
        ['read', 'IRQ_STATUS', 0, LINK_CHANGE],
        None,

        # Poll address corrected
        ['write', 'PHY_CONTROL', phy_control(poll=True)],
        ['poll', 'PHY_STATUS', 1 << 16, 0xFFFF0000],
        ['read', 'PHY_STATUS', (1 << 16) | BMSR_LINK],
        ['read', 'MDIO_STATUS', READ_UNANSWERED | PHY_ID[0]],
        ['read', 'IRQ_STATUS', LINK_CHANGE, LINK_CHANGE],
    ] + read_answered(3, PHY_ID[1]) + [
        ['phy_count', 'other', 4],
        ['phy_count', 'reads', 2],
    ]
    return make_case(
        'Polls and host commands to PHY address 7 and 5, where no PHY answers, with the PHY at '
        'address 1 and its link up: MDIO_STATUS bit 27 is set by the poll and bit 29 by the host '
        'read, whose read data keep the last answered value, PHY_STATUS stays zero, no link up is '
        'seen and IRQ_STATUS bit 4 stays clear, and the PHY\'s register file is unchanged by the '
        'write. With the poll address corrected the next poll is answered and sets bit 4.',
        [frame(0)], host, [{'gap': [0, None]}, {'frame': 0}], 5000)


def ctrl_reset_write():
    def cut(value, position, kind, hold_ns):
        return [
            ['phy_set', 0, 0x3100],
            ['phy_mark'],
            ['write', 'MDIO_COMMAND', command(0, PHY, 0, value)],
            ['mdio_cut', position, kind, 50, hold_ns],
            ['wait_ns', 200],
            ['write', 'MDIO_COMMAND', command(1, PHY, 0), 'reset'],
            ['pin', 'eth_rst_n', 0],
            ['phy_expect', 0, BMCR_RESET],
            ['write', 'MDIO_COMMAND', command(1, PHY, 0), 'reset'],
            ['pin', 'eth_rst_n', 1],
            ['read', 'MDIO_STATUS', PHY_RESET],
            ['poll', 'MDIO_STATUS', 0, PHY_RESET],
            ['read', 'MDIO_COMMAND', 0],
            ['read', 'PHY_CONTROL', PHY_CONTROL_RESET],
            ['phy_count', 'resets', 1],
            ['phy_count', 'writes', 0],
        ] + read_answered(0, BMCR_RESET) + [
            ['phy_expect', 0, BMCR_RESET],
            ['phy_count', 'writes', 0],
            ['phy_count', 'reads', 1],
        ]

    host = [['wait_pass', 1], ['wait_idle', 5000]] + cut(BMCR_RESET, 16, 'board', 100) + [
        None,
    ] + cut(0x0100, 19, 'pll_b', 60) + [
        None,
        ['poll', 'LINK_STATUS', 1, 1],
        ['go', 1],
        ['wait_pass', 2], ['wait_idle', 20000],
        ['read', 'FRAMES_PASSED', 1],
    ]
    frames = [frame(0), frame(1, hold=1, threshold=THRESHOLD_RESET)]
    output = [{'gap': [0, None]}, {'frame': 0}, {'seq_reset': True}, {'gap': [1, None]}, {'frame': 1}]
    return make_case(
        'A board reset of 100 ns 50 ns after the PHY samples the first data bit of a host write of '
        '0x1140 to its register 0, and a PLL B lock loss of 60 ns after the fourth data bit of a '
        'write of 0x0100, each over 0x3100: the PHY is reset, so its register 0 holds its reset '
        'value 0x1140 and the frame is never completed with the pull-up\'s ones (0x7FFF or 0x0FFF). '
        'The first command after each reset is refused with 0xA3 in the PHY\'s reset and the next '
        'one in its wait, with eth_rst_n low and high, and after the wait a read of register 0 is '
        'answered with 0x1140. A frame after the resets is output as the model gives it.',
        frames, host, output, 1500)


def event_reset_same_cycle():
    def reset_at(domain, event, bit, trigger):
        return [
            ['write', 'IRQ_STATUS', IRQ_BITS],
            ['read', 'IRQ_STATUS', 0, bit],
            ['arm_event_reset', domain, event, 500, 12000],
        ] + trigger + [
            ['wait_reset'],
            ['read', 'IRQ_STATUS', bit, bit],
            ['in_reset', domain, 1],
            ['wait_armed'],
            ['read', 'IRQ_STATUS', bit, bit],
        ]

    host = reset_at('proc', 'output', FRAME_OUTPUT, [['go', 1]]) + [
        ['poll', 'LINK_STATUS', 1, 1],
        ['wait_idle', 10000],
        None,
    ] + reset_at('proc', 'dropped', FRAME_DROPPED, [['go', 2]]) + [
        ['poll', 'LINK_STATUS', 1, 1],
        ['wait_idle', 10000],
        None,
    ] + reset_at('proc', 'restart', LINK_RESTART, [['write', 'SOFT_RESET', 2]]) + [
        ['write', 'SOFT_RESET', 0],
        ['poll', 'LINK_STATUS', 1, 1],
        None,
    ] + reset_at('eth_rx', 'arp_dropped', ARP_DROPPED, [['rx', 0], ['rx', 1]]) + [
        ['read', 'ARP_DROPPED', 0],
        ['rx', 2],
        ['wait_us', 30],
        ['read', 'ARP_REQUESTS', 1],
        ['read', 'ARP_DROPPED', 0],
        None,
        ['go', 3],
        ['wait_pass', 2], ['wait_idle', 20000],
        ['read', 'FRAMES_PASSED', 1],
    ]
    frames = [frame(0, hold=1), frame(1, hold=2), frame(2, hold=3)]
    events = [{'kind': 'corrupt', 'at': {'frame': 1, 'chirp': 7, 'word': 3}, 'pair': 2, 'bit': 5}]
    output = [{'gap': [0, None]}, {'frame': 0}, {'gap': [1, 0]}, {'status': 1, 'reason': 'crc'},
              {'arp': 0, 'deadline_us': 20}, {'arp': 2, 'deadline_us': 20}, {'gap': [2, 1]}, {'frame': 2}]
    case = make_case(
        'Each event source reset alone by its SOFT_RESET bit 0.5 ns after the source clock edge that '
        'makes its event\'s effect and flips its toggle: a map posted, a status posted for a CRC '
        'error and a link restart by a link soft reset, each with a proc reset held 12 us, and an '
        'ARP request dropped behind the reply to the request before it, with an eth_rx reset. Each '
        'event\'s IRQ_STATUS bit is set when it is read while the domain is still in reset, and the '
        'map, the status and the reply are sent.',
        frames, host, output, 1500, rx=[{'kind': 'arp_request'}] * 3)
    case['events'] = events
    return case


def pll_b_loss_toggles():
    host = [
        ['read', 'IRQ_STATUS', 0],
        ['toggles', 0],
        ['go', 1],
        ['wait_pass', 1],
        ['rx', 0], ['rx', 1],
        ['wait_idle', 20000],
        ['write', 'SOFT_RESET', 2],
        ['write', 'SOFT_RESET', 0],
        ['poll', 'LINK_STATUS', 1, 1],
        ['read', 'FRAMES_PASSED', 1],
        ['read', 'FRAMES_DROPPED', 1],
        ['read', 'LINK_RESTARTS', 2],
        ['read', 'ARP_DROPPED', 1],
        ['read', 'IRQ_STATUS', IRQ_BITS & ~LINK_CHANGE],
        ['toggles', 0xF],
        ['write', 'IRQ_STATUS', IRQ_BITS],
        ['read', 'IRQ_STATUS', 0],
        None,

        # Lock loss with every toggle at 1, read at once and after the link restart
        ['pll_b_loss', 100],
        ['poll', 'ID', ID_VALUE],
        ['read', 'IRQ_STATUS', 0],
        ['poll', 'LINK_STATUS', 1, 1],
        ['read', 'LINK_RESTARTS', 1],
        ['read', 'IRQ_STATUS', 0],
        ['toggles', 0xF],
        None,

        # Later events set their bits
        ['write', 'SOFT_RESET', 2],
        ['write', 'SOFT_RESET', 0],
        ['read', 'IRQ_STATUS', LINK_RESTART],
        ['poll', 'LINK_STATUS', 1, 1],
        ['go', 2],
        ['wait_pass', 2],
        ['rx', 2], ['rx', 3],
        ['wait_idle', 20000],
        ['read', 'LINK_RESTARTS', 2],
        ['read', 'FRAMES_PASSED', 1],
        ['read', 'FRAMES_DROPPED', 1],
        ['read', 'ARP_DROPPED', 1],
        ['read', 'IRQ_STATUS', IRQ_BITS & ~LINK_CHANGE],
    ]
    frames = [frame(0), frame(1, hold=1), frame(2, hold=2, threshold=THRESHOLD_RESET),
              frame(3, hold=2, threshold=THRESHOLD_RESET)]
    events = [{'kind': 'corrupt', 'at': {'frame': index, 'chirp': 7, 'word': 3}, 'pair': 2, 'bit': 5}
              for index in (1, 3)]
    output = [{'gap': [0, None]}, {'frame': 0}, {'status': 1, 'reason': 'crc'}, {'arp': 0, 'deadline_us': 20},
              {'seq_reset': True}, {'gap': [2, None]}, {'frame': 2}, {'status': 3, 'reason': 'crc'},
              {'arp': 2, 'deadline_us': 20}]
    case = make_case(
        'One map posted, one status posted for a CRC error, a link restart by a link soft reset and '
        'one ARP request dropped leave the toggles of IRQ_STATUS bits 0 to 3 at 1, where IRQ_STATUS '
        'reads zero after the power-up. After a PLL B lock loss '
        'of 100 ns IRQ_STATUS reads zero at once and after the link restart that the proc release '
        'starts, which is no event. A link soft reset, a map, a status and a dropped ARP request '
        'then set bits 2, 0, 1 and 3.',
        frames, host, output, 1500, rx=[{'kind': 'arp_request'}] * 4)
    case['events'] = events
    return case


def first_cycle_after_reset():
    g = factor_set('test', 131)
    factor = word(g[5])
    offsets = [-150, -120, -90, -60, -30, 0, 20, 40, 80, 150]
    ctrl_offsets = [-150, -100, -50, 0, 20, 40, 60, 80, 100, 150, 250, 400]
    host = release_phy() + [['wait_pass', 1], ['wait_idle', 5000], ['phy_mark']]
    value = 0x1000

    def proc_factor(offset):
        if offset <= -150:
            return 'reset'
        return 'reset|done' if offset < 0 else 'done'

    # Each access is held before its request, the domain is reset, and the
    # request is made at the offset from the measured release
    stops = {'proc': ('arm_reset', 500), 'eth_tx': ('arm_reset', 300), 'link': ('link_stop', 2000),
             'eth_rx': ('rxc_stop', 2000)}
    for domain, (how, hold_ns) in stops.items():
        if how == 'arm_reset':
            host += [None, ['reset_pulse', domain, hold_ns], ['calibrate', domain]]
            begin = [['arm_reset', domain, 'now', 0, 0, hold_ns]]
            end = [['wait_armed']]
        else:
            stop = how.split('_')[0]
            host += [None, [how, hold_ns], ['%s_resume_wait' % stop], ['calibrate', domain]]
            begin = [[how, hold_ns]]
            end = [['%s_resume_wait' % stop]]
        for offset in offsets:
            value += 1
            host += [['split_write', 'MDIO_COMMAND', command(0, PHY, 16, value)]] + begin + [
                ['finish_stated', 'write', domain, offset, 'done', 0, 0]] + end + [
                ['poll', 'MDIO_STATUS', 0, BUSY],
                ['phy_expect', 16, value],
                ['split_read', 'CAL_FACTOR+5']] + begin + [
                ['finish_stated', 'read', domain, offset, proc_factor(offset) if domain == 'proc' else 'done',
                 factor, 0xFFFFFFFF]] + end
    host += [['phy_count', 'writes', len(stops) * len(offsets)], ['phy_count', 'resets', 0]]

    # Board resets: a frame begun in the reset is ignored, then commands are
    # refused in the PHY's reset and factor reads return 1.0
    host += [None, ['phy_mark']]
    for offset in ctrl_offsets:
        late = 'reset' if offset >= 100 else 'ignored|reset' if offset > 0 else 'ignored'
        read = 'done' if offset >= 100 else 'ignored|done' if offset > 0 else 'ignored'
        host += [['ctrl_race', 'write', 'MDIO_COMMAND', command(0, PHY, 16, 0x2000 + offset), offset, late, 0, 0],
                 ['read', 'MDIO_COMMAND', 0],
                 ['write', 'CAL_FACTOR+5', factor],
                 ['ctrl_race', 'read', 'CAL_FACTOR+5', 0, offset, read, FACTOR_ONE, 0xFFFFFFFF],
                 ['read', 'CAL_FACTOR+5', FACTOR_ONE]]
    host += [['phy_count', 'rises', 0], ['phy_expect', 16, 0x0000],
             ['poll', 'MDIO_STATUS', 0, PHY_RESET],
             ['phy_count', 'resets', 2 * len(ctrl_offsets)],
             ] + run_command(command(0, PHY, 16, 0x5555)) + [
        ['phy_expect', 16, 0x5555],
        None,
        ['poll', 'LINK_STATUS', 1, 1],
        ['go', 1],
        ['wait_pass', 2], ['wait_idle', 20000],
    ]
    frames = [frame(0), frame(1, hold=1, threshold=THRESHOLD_RESET, calibration=[IDENTITY] * 8)]
    output = [{'gap': [0, None]}, {'frame': 0}, {'seq_reset': True}, {'gap': [1, None]}, {'frame': 1}]
    return make_case(
        'An MDIO command and a CAL_FACTOR read with their requests made from 150 ns before to 150 ns '
        'after the end of a proc or eth_tx soft reset and of the link and eth_rx resets at a clock '
        'stop. Every command is done and writes the PHY, every read after an eth_tx, link or eth_rx '
        'reset returns the pending factor, and a read after the proc release is refused with 0xA3 '
        'at 150 ns before it, done from the release on and either in between. Frames begun from '
        '150 ns before to 400 ns after the end of a board reset are ignored up to its end, and from '
        '100 ns after it a command is refused with 0xA3 because the PHY is in its reset, and a '
        'factor read returns 1.0 (0x40000000), either in between. The PHY sees no frame until its '
        'wait after the last reset has ended.',
        frames, host, output, 5000, settings={'threshold': 20000, 'calibration': g})


def cases():
    return {
        'mdio_host_read_write': host_read_write(),
        'mdio_poll_command': poll_command(),
        'mdio_link_change': link_change(),
        'mdio_phy_reset_held': phy_reset_held(),
        'mdio_wrong_address': wrong_address(),
        'mdio_ctrl_reset_write': ctrl_reset_write(),
        'event_reset_same_cycle': event_reset_same_cycle(),
        'pll_b_loss_toggles': pll_b_loss_toggles(),
        'first_cycle_after_reset': first_cycle_after_reset(),
    }


def main(argv=None):
    return write_cases(cases(), GENERATOR, __doc__, argv)


if __name__ == '__main__':
    sys.exit(main())
