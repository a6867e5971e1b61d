# ============================================================================
# adapters.py
# Conversions between model results and test values
# ============================================================================

import ipaddress

import numpy as np


def complex_of(values):
    values = np.asarray(values)
    return values[..., 0].astype(np.float64) + 1j * values[..., 1].astype(np.float64)


def cell_tuple(cell):
    return int(cell.r), int(cell.n), int(cell.k), int(cell.s)


def cell_tuples(result):
    return [cell_tuple(cell) for cell in result.cells]


def same_pass(got, expected):
    """Every output word of two passes is equal."""
    assert np.array_equal(got.corrected, expected.corrected)
    assert np.array_equal(got.map, expected.map)
    assert got.cells == expected.cells
    assert got.cell_count == expected.cell_count
    assert np.array_equal(got.cell_vectors, expected.cell_vectors)
    assert got.sat_count == expected.sat_count


def lane_set(lanes):
    if isinstance(lanes, (int, np.integer)):
        return [lane for lane in range(8) if (int(lanes) >> lane) & 1]
    return [int(lane) for lane in lanes]


def to_bytes(value, length):
    if isinstance(value, (bytes, bytearray)):
        return bytes(value)
    if isinstance(value, (int, np.integer)):
        return int(value).to_bytes(length, "big")
    if isinstance(value, str):
        if length == 4:
            return ipaddress.IPv4Address(value).packed
        return bytes(int(part, 16) for part in value.replace("-", ":").split(":"))
    if isinstance(value, ipaddress.IPv4Address):
        return value.packed
    return bytes(int(part) for part in value)


def like(template, raw):
    """Express raw bytes in the type of a configuration field."""
    if isinstance(template, (bytes, bytearray)):
        return type(template)(raw)
    if isinstance(template, (int, np.integer)):
        return int.from_bytes(raw, "big")
    if isinstance(template, str):
        if len(raw) == 4:
            return str(ipaddress.IPv4Address(raw))
        return ":".join(f"{byte:02x}" for byte in raw)
    if isinstance(template, ipaddress.IPv4Address):
        return ipaddress.IPv4Address(raw)
    return type(template)(raw)


def be16(data, offset):
    return int.from_bytes(data[offset:offset + 2], "big")


def be32(data, offset):
    return int.from_bytes(data[offset:offset + 4], "big")


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value
