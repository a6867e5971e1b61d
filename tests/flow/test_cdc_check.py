# ============================================================================
# test_cdc_check.py
# Crossing check tests on a small routed design
# ============================================================================

import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "flow", "cdc")
CHECK = os.path.join(ROOT, "flow", "cdc_check.py")
SPEC = os.path.join(ROOT, "doc", "spec_crossings.rst")


def case_spec(tmp_path, *changes):
    """The specification with its descriptor handshake taken from the test design."""
    with open(SPEC) as handle:
        text = handle.read().replace("``rtl/shell/eth/rdp_ethernet.sv``", "``tests/cases/flow/cdc/cdc_top.sv``")
    for old, new in changes:
        assert text.count(old) == 1, old
        text = text.replace(old, new)
    spec = tmp_path / "spec.rst"
    spec.write_text(text)
    return spec


def run(tmp_path, name="clean", sdf=None, spec=None):
    out = tmp_path / "cdc.txt"
    command = [sys.executable, CHECK, "--placed", os.path.join(CASES, f"{name}-placed.json"),
               "--sdf", str(sdf or os.path.join(CASES, f"{name}.sdf")),
               "--report", os.path.join(CASES, f"{name}-report.json"),
               "--spec", str(spec or case_spec(tmp_path)), "--out", str(out)]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT), out


def row(text, instance):
    for line in text.splitlines():
        fields = line.split()
        if len(fields) > 3 and fields[3] == instance:
            return fields
    raise AssertionError(f"no row for {instance} in\n{text}")


def changed_sdf(tmp_path, sink, delay_ps):
    """The clean SDF with every interconnect into one pin set to a delay."""
    with open(os.path.join(CASES, "clean.sdf")) as handle:
        text = handle.read()
    pattern = re.compile(r"(\(INTERCONNECT \S+ " + re.escape(sink) + r") \([^)]*\) \([^)]*\)\)")
    text, count = pattern.subn(rf"\1 ({delay_ps}:{delay_ps}:{delay_ps}) ({delay_ps}:{delay_ps}:{delay_ps}))", text)
    assert count == 1, f"{count} interconnects into {sink}"
    path = tmp_path / "routed.sdf"
    path.write_text(text)
    return path


def faults_with_delay(tmp_path, sink, delay_ps):
    result, _ = run(tmp_path, sdf=changed_sdf(tmp_path, sink, delay_ps))
    assert result.returncode == 1
    return [line for line in result.stdout.splitlines() if line.startswith("FAIL  ")]


def test_clean_design_passes(tmp_path):
    result, out = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    text = out.read_text()
    gray = row(text, "u_fifo.u_wr_gray_sync")
    assert gray[:3] == ["link", "→", "proc"] and gray[4] == "fifo/sync" and gray[5] == "10"
    assert 0.0 < float(gray[8]) < 8.9 and gray[9] == "8.900"
    data = row(text, "u_reply")
    assert data[:3] == ["proc", "→", "ctrl"] and data[4] == "handshake" and data[5] == "8"
    assert float(data[8]) < 40.0 and data[9] == "40.000"
    assert row(text, "u_reply.u_ack_sync")[:3] == ["ctrl", "→", "proc"]
    descriptors = row(text, "from")
    assert descriptors[:3] == ["proc", "→", "eth_tx"] and descriptors[5] == "held" and descriptors[6] == "10"
    assert float(descriptors[9]) < 16.0 and descriptors[10] == "16.000"
    assert row(text, "u_req_sync")[:5] == ["proc", "→", "eth_tx", "u_req_sync", "held/sync"]
    gearing = [line.split() for line in text.splitlines() if "rdp_link_restart.sv:84" in line]
    assert len(gearing) == 1 and gearing[0][:3] == ["proc", "→", "link"] and gearing[0][5:7] == ["stopped", "1"]
    assert float(gearing[0][9]) < 71.1 and gearing[0][10] == "71.100"
    assert "PASS: 46 crossing endpoints" in text


def test_planted_unsynchronized_crossing_fails(tmp_path):
    result, out = run(tmp_path, "planted")
    assert result.returncode == 1
    assert not out.exists()
    faults = [line for line in result.stdout.splitlines() if line.startswith("FAIL  ")]
    assert len(faults) == 1 and re.fullmatch(
        r"FAIL  proc → ctrl: plant_out_TRELLIS_FF_Q\.M is not a crossing cell \(from sample_TRELLIS_FF_Q(_\d+)?\)",
        faults[0]), faults


def test_gray_skew_over_bound_fails(tmp_path):
    sdf = changed_sdf(tmp_path, r"u_fifo.u_wr_gray_sync.meta_TRELLIS_FF_Q_3/M", 9500)
    result, _ = run(tmp_path, sdf=sdf)
    assert result.returncode == 1
    assert re.search(r"FAIL  link → proc: u_fifo.u_wr_gray_sync skew \d+\.\d+ ns is not below 8.900 ns",
                     result.stdout), result.stdout


def test_handshake_data_over_bound_fails(tmp_path):
    sdf = changed_sdf(tmp_path, r"u_reply.dst_data_LUT4_B_Z_LUT4_Z_D_TRELLIS_FF_Q_2/M", 41000)
    result, _ = run(tmp_path, sdf=sdf)
    assert result.returncode == 1
    assert re.search(r"FAIL  proc → ctrl: u_reply delay 4\d\.\d+ ns is not below 40.000 ns", result.stdout), \
        result.stdout


def test_descriptor_data_over_bound_fails(tmp_path):
    faults = faults_with_delay(tmp_path, r"desc_map_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1/M", 14000)
    assert len(faults) == 1 and re.fullmatch(
        r"FAIL  proc → eth_tx: from cdc_top.sv:\d+ delay 1\d\.\d+ ns is not below 16.000 ns", faults[0]), faults


def test_unlisted_descriptor_register_fails(tmp_path):
    spec = case_spec(tmp_path, ("``desc_held``, ``desc_map``, ``desc_seq``", "``desc_held``, ``desc_seq``"))
    result, _ = run(tmp_path, spec=spec)
    assert result.returncode == 1
    faults = [line for line in result.stdout.splitlines() if line.startswith("FAIL  ")]
    assert faults == ["FAIL  proc → eth_tx: desc_map_TRELLIS_FF_DI.M is not a crossing cell "
                      "(from desc_map_TRELLIS_FF_Q)"]


def test_gearing_release_over_bound_fails(tmp_path):
    faults = faults_with_delay(tmp_path, r"link_pin\$tr_io\$IOL/LSR", 72000)
    assert len(faults) == 1 and re.fullmatch(
        r"FAIL  proc → link: from rdp_link_restart.sv:84 delay 7\d\.\d+ ns is not below 71.100 ns", faults[0]), faults


def test_hand_written_crossing_missing_from_list_fails(tmp_path):
    spec = case_spec(tmp_path, ("     - proc → link, ECLKSYNCB stop, CLKDIVF and IDDRX2F reset\n",
                                "     - proc → link, CLKDIVF reset\n"))
    result, _ = run(tmp_path, spec=spec)
    assert result.returncode == 1
    assert "is not one hand-written row of the crossing list" in result.stderr


def test_crossing_missing_from_list_fails(tmp_path):
    spec = case_spec(tmp_path, ("   * - ctrl ↔ proc, link, eth_tx, eth_rx\n", "   * - ctrl ↔ link, eth_tx, eth_rx\n"))
    result, _ = run(tmp_path, spec=spec)
    assert result.returncode == 1
    faults = [line for line in result.stdout.splitlines() if line.startswith("FAIL  ")]
    assert len(faults) == 8
    assert "FAIL  proc → ctrl: u_reply.dst_data_TRELLIS_FF_Q.M (handshake) is not in the crossing list" in faults


def test_missing_interconnect_fails(tmp_path):
    with open(os.path.join(CASES, "clean.sdf")) as handle:
        lines = handle.read().splitlines()
    kept = [line for line in lines if "u_reply.dst_data_LUT4_B_Z_LUT4_Z_D_TRELLIS_FF_Q_2/M" not in line]
    assert len(kept) == len(lines) - 1
    sdf = tmp_path / "routed.sdf"
    sdf.write_text("\n".join(kept) + "\n")
    result, _ = run(tmp_path, sdf=sdf)
    assert result.returncode == 1
    assert "SDF has no interconnect delay" in result.stderr


def test_specification_without_crossing_table_fails(tmp_path):
    spec = tmp_path / "spec.rst"
    spec.write_text("Crossings\n=========\n\nNone.\n")
    result, _ = run(tmp_path, spec=spec)
    assert result.returncode == 1
    assert "no table with the columns Crossing" in result.stderr
