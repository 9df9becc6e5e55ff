#!/usr/bin/env python3
"""Write the input sequence that tells mutant 17 from the RTL, as an AIGER witness of the miter.

usage: counterexample.py MITER.ywa TRACE.aiw
"""
import json
import random
import sys

ywa_path, trace_path = sys.argv[1:3]
ywa = json.load(open(ywa_path))
inputs = {}
for entry in ywa["inputs"]:
    inputs.setdefault(entry["path"][0].lstrip("\\"), {})[entry["offset"]] = entry["input"]


def crc16(bits):
    remainder = 0
    for bit in bits:
        feedback = (remainder >> 15) ^ bit
        remainder = (remainder << 1) & 0xFFFF
        if feedback:
            remainder ^= 0x8005
    return remainder


def bit_list(value):
    return [(value >> position) & 1 for position in range(512)]


# One good flit with explicit sequence number 5, in the default flit format.
# Both CRCs sit in beat 3, bits 464 to 495, and bits 464 to 511 count as zero.
random.seed(17)
beats = [random.getrandbits(512) for _ in range(4)]
beats[0] = (beats[0] & ~0x7FF) | (1 << 10) | 5
beats[3] &= ~(((1 << 48) - 1) << 464)
crc_first = crc16(bit_list(beats[0]) + bit_list(beats[1]))
crc_second = crc16(bit_list(beats[2]) + bit_list(beats[3]))
beats[3] |= (crc_first << 464) | (crc_second << 480)

# Events, in core cycles from power-up. The model holds the core reset for
# cycles 0 to 15.
first_marker = 50      # markers at word 8 on modules 2 and 3, realignment at 52
first_beat_read = 56   # read data of the flit's four words, beats at 57 to 60
second_marker = 100    # markers at word 12, realignment at 102 with the direction idle
request = 103          # MIRROR_STATUS read of direction 1, creg_start at 107
cycles = 126


def write_pointer(cycle):
    if cycle < first_marker - 4:
        return 8
    if cycle < second_marker - 4:
        return 8 + min(4, cycle - (first_marker - 4))
    return 12 + min(4, cycle - (second_marker - 4))


frames = []
for cycle in range(cycles):
    frame = [0] * ywa["input_count"]

    def drive(name, value):
        for offset, position in inputs[name].items():
            frame[position] = (value >> offset) & 1

    pointer = write_pointer(cycle)
    marker = 8 if cycle < second_marker else 12
    drive("in_wptr_sync", (pointer << 14) | (pointer << 21))
    drive("in_mark_addr_core", (marker << 14) | (marker << 21))
    drive("in_mark_new", 0b1100 if cycle in (first_marker, second_marker) else 0)
    drive("in_mark_held", 0b1100 if cycle > first_marker else 0)
    drive("in_cross_req", 1 if cycle >= request else 0)
    drive("in_cross_addr", 0x2040)
    if first_beat_read <= cycle < first_beat_read + 4:
        beat = beats[cycle - first_beat_read]
        drive("in_rd_data", ((beat & ((1 << 256) - 1)) << 512) | ((beat >> 256) << 768))
    frames.append("".join(map(str, frame)))

with open(trace_path, "w") as trace:
    trace.write("1\nb0\n" + "0" * ywa["latch_count"] + "\n")
    trace.write("\n".join(frames) + "\n.\n")
