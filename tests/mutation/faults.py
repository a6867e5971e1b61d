# ============================================================================
# faults.py
# Fault operators, line anchors and the fault table
# ============================================================================

"""Fault operators, line anchors and the fault table of the mutation run."""

import difflib
import glob
import json
import os
import re

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TABLE = os.path.join(ROOT, "tests", "mutation", "table.tsv")

# ---------------------------------------------------------------------------
# SystemVerilog tokens
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<cast>\d+'(?=\s*\())
  | (?P<number>(?:\d[\d_]*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+
              | '[01xXzZ](?![\w$])
              | \d[\d_]*(?:\.\d+)?(?:[eE][+-]?\d+)?)
  | (?P<ident>[A-Za-z_$][\w$]*)
  | (?P<op><<<=|>>>=|<<<|>>>|===|!==|==|!=|<=|>=|&&|\|\||<<|>>|->|\+\+|--|\+=|-=|\+:|-:|::|\*\*
          |\(\*|\*\)|[-+*/%<>=!~&|^?:;,.()\[\]{}#@'`])
""", re.VERBOSE)

OPEN = {"(": ")", "[": "]", "{": "}"}
CLOSE = {")", "]", "}"}

# Tokens that end an operand, so a following + or - is binary
OPERAND_END = {"ident", "number", ")", "]", "}"}

# Neighbours of a relational comparison that bind more loosely than it does
LOOSE = {None, "(", ")", "[", "]", ",", ";", "&&", "||", "&", "|", "^", "==", "!=", "===", "!==",
         "?", ":", "{", "}", "=", "<=", "begin", "end"}

# Lines never drawn: headers, declarations and parameter defaults, which
# every instance sets
SKIP_WORDS = {"for", "case", "casez", "casex", "module", "function", "task", "input", "output",
              "inout", "parameter", "typedef", "import", "export", "always_ff", "always", "always_comb", "initial",
              "assert", "property", "define", "include"}


class Token:
    __slots__ = ("kind", "text", "start", "end")

    def __init__(self, kind, text, start, end):
        self.kind, self.text, self.start, self.end = kind, text, start, end

    @property
    def key(self):
        return self.text if self.kind == "op" else self.kind


def code_part(line, comment):
    """The line without its trailing comment (strings are respected)."""
    if comment == "//":
        inside = False
        for index, char in enumerate(line):
            if char == '"' and (index == 0 or line[index - 1] != "\\"):
                inside = not inside
            elif not inside and line.startswith("//", index):
                return line[:index]
        return line
    index = line.find(comment)
    return line if index < 0 else line[:index]


def tokenize(code):
    tokens, position = [], 0
    while position < len(code):
        match = TOKEN.match(code, position)
        if not match:
            raise ValueError(f"cannot tokenize at column {position}: {code!r}")
        kind = match.lastgroup
        if kind != "space":
            tokens.append(Token(kind, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


def matching(tokens, index):
    """Index of the bracket that closes tokens[index], or None on this line."""
    opener = tokens[index].text
    closer = OPEN[opener]
    depth = 0
    for position in range(index, len(tokens)):
        text = tokens[position].text if tokens[position].kind == "op" else None
        if text == opener:
            depth += 1
        elif text == closer:
            depth -= 1
            if depth == 0:
                return position
    return None


def opening(tokens, index):
    """Index of the bracket that opens tokens[index], or None on this line."""
    closer = tokens[index].text
    opener = {value: key for key, value in OPEN.items()}[closer]
    depth = 0
    for position in range(index, -1, -1):
        text = tokens[position].text if tokens[position].kind == "op" else None
        if text == closer:
            depth += 1
        elif text == opener:
            depth -= 1
            if depth == 0:
                return position
    return None


class SvLine:
    """Expression regions of one SystemVerilog line.

    A region is a token range [first, last) that holds an expression: the
    right side of an assignment, an if condition, a port or parameter
    connection, or a whole continuation line of a multi-line expression.
    """

    def __init__(self, code):
        self.code = code
        self.tokens = tokenize(code)
        self.regions = []
        self.conditions = []
        self.assignment = None
        self.skip = (not self.tokens or any(t.kind == "ident" and t.text in SKIP_WORDS for t in self.tokens)
                     or any(t.text in ("(*", "`", "#") and t.kind == "op" for t in self.tokens))
        if not self.skip:
            self._find_regions()

    def _find_regions(self):
        tokens = self.tokens
        count = len(tokens)

        # Continuation of an expression that started on an earlier line
        if tokens[0].kind == "op" and tokens[0].text in ("||", "&&", "|", "&", "^", "+", "-", "*", "?", ":"):
            end = count - 1 if tokens[-1].text in (";", ",") else count
            self.regions.append((0, end))
            return

        index = 0
        while index < count:
            token = tokens[index]
            if token.kind == "ident" and token.text == "if" and index + 1 < count and tokens[index + 1].text == "(":
                close = matching(tokens, index + 1)
                if close is None:
                    self.skip = True
                    return
                self.conditions.append((index + 2, close))
                self.regions.append((index + 2, close))
                index = close + 1
                continue
            if token.kind == "op" and token.text == "." and index + 2 < count and tokens[index + 1].kind == "ident" \
                    and tokens[index + 2].text == "(" and (index == 0 or tokens[index - 1].text in ("(", ",")):
                close = matching(tokens, index + 2)
                if close is not None and close > index + 3:
                    self.regions.append((index + 3, close))
                    index = close + 1
                    continue
            if token.kind == "op" and token.text in ("=", "<="):
                depth = self._depth(index)
                if depth == 0 and self.assignment is None:
                    end = index + 1
                    while end < count and not (tokens[end].text == ";" and self._depth(end) == 0):
                        end += 1
                    self.assignment = (index, end, end < count)
                    if end > index + 1:
                        self.regions.append((index + 1, end))
                    index = end + 1
                    continue
            index += 1

    def _depth(self, index):
        depth = 0
        for token in self.tokens[:index]:
            if token.kind != "op":
                continue
            if token.text in OPEN or token.text == "(*":
                depth += 1
            elif token.text in CLOSE or token.text == "*)":
                depth -= 1
        return depth

    def in_region(self, index):
        return any(first <= index < last for first, last in self.regions)

    def region_of(self, index):
        for first, last in self.regions:
            if first <= index < last:
                return first, last
        return None

    # Operand extents, used by the comparison and condition operators
    def operand_before(self, index, first):
        """Start index of the simple operand that ends at tokens[index]."""
        tokens = self.tokens
        position = index
        token = tokens[position]
        if token.kind == "op" and token.text in (")", "}"):
            start = opening(tokens, position)
            if start is None or start < first:
                return None
            if token.text == ")" and start - 1 >= first:
                previous = tokens[start - 1]
                if previous.kind == "cast":
                    return start - 1
                if previous.text == "'" and start - 2 >= first and tokens[start - 2].kind == "ident":
                    return start - 2
                if previous.kind == "ident" and previous.text not in ("if", "begin", "end", "else"):
                    return start - 1
            return start
        while token.kind == "op" and token.text == "]":
            start = opening(tokens, position)
            if start is None or start - 1 < first:
                return None
            position = start - 1
            token = tokens[position]
        if token.kind not in ("ident", "number"):
            return None
        while position - 2 >= first and tokens[position - 1].text == "." and tokens[position - 2].kind == "ident":
            position -= 2
        return position

    def operand_after(self, index, last):
        """End index (exclusive) of the simple operand that starts at tokens[index]."""
        tokens = self.tokens
        position = index
        if position >= last:
            return None
        token = tokens[position]
        if token.kind == "cast" or (token.kind == "ident" and position + 2 < last and tokens[position + 1].text == "'"):
            position += 2 if token.kind == "ident" else 1
            if position >= last or tokens[position].text != "(":
                return None
            close = matching(tokens, position)
            return None if close is None or close >= last else close + 1
        if token.text in ("(", "{"):
            close = matching(tokens, position)
            return None if close is None or close >= last else close + 1
        if token.kind not in ("ident", "number"):
            return None
        position += 1
        while position < last:
            text = tokens[position].text
            if text == "[" or (text == "(" and tokens[position - 1].kind == "ident"):
                close = matching(tokens, position)
                if close is None or close >= last:
                    return None
                position = close + 1
            elif text == "." and position + 1 < last and tokens[position + 1].kind == "ident":
                position += 2
            else:
                break
        return position


def neighbour(tokens, index):
    if index < 0 or index >= len(tokens):
        return None
    token = tokens[index]
    return token.text if token.kind in ("op", "ident") else token.kind


def is_reset_name(name):
    return re.search(r"(^|_)(rst|reset)(_|$|n$)|rst_n$|^rst", name, re.IGNORECASE) is not None


# ---------------------------------------------------------------------------
# Number literals
# ---------------------------------------------------------------------------

LITERAL = re.compile(r"^(\d[\d_]*)?'([sS]?)([bBoOdDhH])\s*([0-9a-fA-F_]+)$")
BASES = {"b": 2, "o": 8, "d": 10, "h": 16}


def off_by_one(text):
    """The literal plus one, or minus one where plus one does not fit."""
    if re.fullmatch(r"\d[\d_]*", text):
        return str(int(text.replace("_", "")) + 1)
    match = LITERAL.match(text)
    if not match:
        return None
    width, signed, base, digits = match.groups()
    radix = BASES[base.lower()]
    value = int(digits.replace("_", ""), radix)
    bits = int(width.replace("_", "")) if width else 32
    value = value + 1 if value + 1 < (1 << bits) else value - 1
    if radix == 10:
        body = str(value)
    else:
        body = format(value, {2: "b", 8: "o", 16: "X" if digits.upper() == digits else "x"}[radix])
        body = body.rjust(len(digits.replace("_", "")), "0")
    return f"{width or ''}'{signed}{base}{body}"


# ---------------------------------------------------------------------------
# Operators
# ---------------------------------------------------------------------------
#
# Each operator maps one line to its sites. A site is (start, end, new text)
# over the line's code part; applying site k replaces exactly that span.

# Tokens before a ternary condition that bind more loosely than ?: itself
TERNARY_LOOSE = {"(", ",", "?", ":", "{"}


def sv_invert_condition(line):
    sites = []
    for first, last in line.conditions:
        start, end = line.tokens[first].start, line.tokens[last - 1].end
        sites.append((start, end, f"!({line.code[start:end]})"))
    for index, token in enumerate(line.tokens):
        if token.kind != "op" or token.text != "?" or not line.in_region(index):
            continue
        first, _ = line.region_of(index)
        if index == first:
            continue
        begin = line.operand_before(index - 1, first)
        if begin is None:
            continue
        if begin - 1 >= first and line.tokens[begin - 1].text in ("!", "~"):
            begin -= 1
        if begin != first and neighbour(line.tokens, begin - 1) not in TERNARY_LOOSE:
            continue
        start, end = line.tokens[begin].start, line.tokens[index - 1].end
        sites.append((start, end, f"!({line.code[start:end]})"))
    return sorted(sites)


def sv_swap_add_sub(line):
    sites = []
    for index, token in enumerate(line.tokens):
        if token.kind == "op" and token.text in ("+", "-") and index > 0 and line.in_region(index):
            previous = line.tokens[index - 1]
            if previous.key in OPERAND_END or previous.kind == "cast":
                sites.append((token.start, token.end, "-" if token.text == "+" else "+"))
    return sites


def sv_constant_off_by_one(line):
    sites = []
    for index, token in enumerate(line.tokens):
        if token.kind != "number" or not line.in_region(index):
            continue
        replacement = off_by_one(token.text)
        if replacement is not None:
            sites.append((token.start, token.end, replacement))
    return sites


def sv_swap_comparison(line):
    sites = []
    tokens = line.tokens
    for index, token in enumerate(tokens):
        if token.kind != "op" or token.text not in ("<", ">", "<=", ">=") or not line.in_region(index):
            continue
        if line.assignment and index == line.assignment[0]:
            continue
        first, last = line.region_of(index)
        if index == first or index + 1 >= last:
            continue
        begin = line.operand_before(index - 1, first)
        end = line.operand_after(index + 1, last)
        if begin is None or end is None:
            continue
        if neighbour(tokens, begin - 1) not in LOOSE or neighbour(tokens, end) not in LOOSE:
            continue
        if begin - 1 >= first and tokens[begin - 1].text in ("!", "~"):
            continue
        left = line.code[tokens[begin].start:tokens[index - 1].end]
        right = line.code[tokens[index + 1].start:tokens[end - 1].end]
        sites.append((tokens[begin].start, tokens[end - 1].end, f"{right} {token.text} {left}"))
    return sites


def sv_complement_nonblocking(line):
    if not line.assignment:
        return []
    index, end, closed = line.assignment
    if line.tokens[index].text != "<=" or not closed or end == index + 1:
        return []
    start, stop = line.tokens[index + 1].start, line.tokens[end - 1].end
    return [(start, stop, f"~({line.code[start:stop]})")]


def sv_tie_enable_high(line):
    sites = []
    for first, last in line.conditions:
        end = line.operand_after(first, last)
        token = line.tokens[first]
        if end != last or token.kind != "ident" or is_reset_name(token.text):
            continue
        if any(t.text == "(" for t in line.tokens[first:last]):
            continue
        sites.append((token.start, line.tokens[last - 1].end, "1'b1"))
    return sites


def sv_drop_reset_term(line):
    """The term becomes the constant it has while reset is not asserted."""
    sites = []
    for first, last in line.conditions:
        for index in range(first, last):
            token = line.tokens[index]
            if token.kind != "ident" or not is_reset_name(token.text):
                continue
            if index > first and line.tokens[index - 1].text == ".":
                continue
            begin = index
            negated = begin > first and line.tokens[begin - 1].text in ("!", "~")
            if negated:
                begin -= 1
            end = line.operand_after(index, last)
            if end is None:
                continue
            active_low = re.search(r"(_n|rstn|resetn)$", token.text, re.IGNORECASE) is not None
            true_in_reset = negated == active_low
            sites.append((line.tokens[begin].start, line.tokens[end - 1].end, "1'b0" if true_in_reset else "1'b1"))
    return sites


PLL_DIVIDER = re.compile(r"(\.\s*(?:CLKI|CLKFB|CLKOP|CLKOS|CLKOS2|CLKOS3)_DIV\s*\(\s*)(\d+)(\s*\))")


def sv_change_pll_divider(line):
    return [(match.start(2), match.end(2), str(int(match.group(2)) + 1))
            for match in PLL_DIVIDER.finditer(line.code)]


FREQUENCY = re.compile(r"^(\s*FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)(\s*[MKk]?[Hh][Zz]\s*;)")
IO_TYPE = re.compile(r"IO_TYPE\s*=\s*(\w+)")
IO_SWAP = {"LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS18": "LVCMOS33", "LVDS": "LVCMOS25",
           "SSTL135_I": "LVCMOS33", "HSUL12": "LVCMOS33"}
LOCATE = re.compile(r"^\s*LOCATE\s+COMP\s+\"[^\"]+\"\s+SITE\s+\"[^\"]+\"\s*;\s*$")


def lpf_change_frequency(line):
    match = FREQUENCY.match(line.code)
    if not match:
        return []
    return [(match.start(2), match.end(2), f"{float(match.group(2)) / 2:g}")]


def lpf_change_io_type(line):
    return [(match.start(1), match.end(1), IO_SWAP.get(match.group(1), "LVCMOS33"))
            for match in IO_TYPE.finditer(line.code)]


def lpf_remove_locate(line):
    return [(0, len(line.code), "")] if LOCATE.match(line.code) else []


MAKE_ASSIGNMENT = re.compile(r"^\s*[A-Z_][A-Z0-9_]*\s*[:?+]?=")
OPTION = re.compile(r"--([A-Za-z0-9][\w-]*)(?:\s+([^\s$-][^\s]*))?")
DEVICES = {"85k": "45k", "45k": "85k", "25k": "85k", "um5g-85k": "um5g-45k"}


def option_change(name, value):
    if name in DEVICES and value is None:
        return f"--{DEVICES[name]}"
    if name == "speed":
        return f"--speed {6 if value == '8' else 8}"
    if name == "package":
        return f"--package {'CABGA256' if value != 'CABGA256' else 'CABGA381'}"
    if name == "placer":
        return f"--placer {'heap' if value != 'heap' else 'sa'}"
    if name == "router":
        return f"--router {'router1' if value != 'router1' else 'router2'}"
    if value is not None and re.fullmatch(r"\d+", value):
        return f"--{name} {int(value) + 1}"
    return ""


def mk_change_nextpnr_option(line):
    if not MAKE_ASSIGNMENT.match(line.code):
        return []
    sites = []
    for match in OPTION.finditer(line.code):
        name, value = match.group(1), match.group(2)
        if value is not None and value.startswith("-"):
            value = None
        end = match.end() if value is not None else match.end(1)
        sites.append((match.start(), end, option_change(name, value)))
    return sites


class Operator:
    def __init__(self, name, kind, function, summary):
        self.name, self.kind, self.function, self.summary = name, kind, function, summary

    def sites(self, line):
        if self.kind == "sv" and line.skip:
            return []
        return self.function(line)


OPERATORS = [
    Operator("invert_condition", "sv", sv_invert_condition,
             "An if condition or a ternary condition C becomes !(C)"),
    Operator("swap_add_sub", "sv", sv_swap_add_sub,
             "A binary + becomes - and a binary - becomes +"),
    Operator("constant_off_by_one", "sv", sv_constant_off_by_one,
             "A number literal in an expression gains one, or loses one where one more does not fit"),
    Operator("swap_comparison", "sv", sv_swap_comparison,
             "The two operands of <, >, <= or >= change places (== and != are symmetric and excluded)"),
    Operator("complement_nonblocking", "sv", sv_complement_nonblocking,
             "The right side R of a one-line non-blocking assignment becomes ~(R)"),
    Operator("tie_enable_high", "sv", sv_tie_enable_high,
             "An if condition that is a single enable signal becomes 1'b1"),
    Operator("drop_reset_term", "sv", sv_drop_reset_term,
             "A reset term (rst, reset, !rst_n and the like) in an if condition becomes 1'b0"),
    Operator("change_pll_divider", "sv", sv_change_pll_divider,
             "A CLKI, CLKFB or output divider parameter of an EHXPLLL gains one"),
    Operator("change_frequency", "lpf", lpf_change_frequency,
             "A FREQUENCY value is halved"),
    Operator("change_io_type", "lpf", lpf_change_io_type,
             "An IO_TYPE changes (LVCMOS33 to LVCMOS25, LVCMOS25 to LVCMOS33, LVDS to LVCMOS25)"),
    Operator("remove_locate", "lpf", lpf_remove_locate,
             "A LOCATE statement is removed (the line is left empty)"),
    Operator("change_nextpnr_option", "mk", mk_change_nextpnr_option,
             "A nextpnr option in a flow variable changes (device, package, speed, placer, router, "
             "a number gains one, a flag is removed)"),
]
OPERATOR = {operator.name: operator for operator in OPERATORS}


# ---------------------------------------------------------------------------
# Draw scope
# ---------------------------------------------------------------------------
#
# An area names the files that faults are drawn from, the operators used on
# them and the checks that must catch every fault there. An area whose
# checks are None has no CI check that could catch its faults, so nothing is
# drawn from it. Sections limit a file to the lines under the named ruled
# titles.

SV_OPERATORS = ["invert_condition", "swap_add_sub", "constant_off_by_one", "swap_comparison",
                "complement_nonblocking", "tie_enable_high", "drop_reset_term"]

AREAS = {
    "constraints": {
        "files": ["constraints/*.lpf"],
        "operators": ["change_frequency", "change_io_type", "remove_locate"],
        "checks": "constraints flow-test",
    },
    "clocking": {
        "files": ["rtl/shell/rdp_clocks.sv"],
        "operators": ["change_pll_divider"],
        "checks": "ctrl",
    },
    "flow": {
        "files": ["flow/flow.mk"],
        "operators": ["change_nextpnr_option"],
        "checks": None,
    },
    "link": {
        "files": ["rtl/shell/link/*.sv"],
        "operators": SV_OPERATORS,
        "checks": "link",
    },
    "ctrl": {
        "files": ["rtl/shell/ctrl/*.sv", "rtl/shell/rdp_resets.sv"],
        "operators": SV_OPERATORS,
        "checks": "ctrl",
    },
    "eth": {
        "files": ["rtl/shell/eth/*.sv"],
        "operators": SV_OPERATORS,
        "checks": "eth",
    },
    "fft": {
        "files": ["rtl/engine/rdp_fft.sv"],
        "operators": SV_OPERATORS,
        "checks": "engine-unit:fft_l3_verilator,fft_l5_gaps_verilator,fft_l6_verilator",
    },
    "phase-correct": {
        "files": ["rtl/engine/rdp_phase_correct.sv"],
        "operators": SV_OPERATORS,
        "checks": "engine-unit:phase_correct_verilator",
    },
    "cordic": {
        "files": ["rtl/engine/rdp_cordic_mag.sv"],
        "operators": SV_OPERATORS,
        "checks": "engine-unit:cordic_mag_verilator",
    },
    "mdio": {
        "files": ["rtl/shell/ctrl/rdp_mdio.sv"],
        "operators": SV_OPERATORS,
        "checks": "top:mdio_host_read_write,mdio_poll_command,mdio_link_change,mdio_phy_reset_held,"
                  "mdio_wrong_address,mdio_ctrl_reset_write",
    },
    "calibration": {
        "files": ["rtl/engine/rdp_cal_build.sv", "rtl/engine/rdp_lane.sv"],
        "sections": {"rtl/engine/rdp_lane.sv": ["Coefficient table"]},
        "operators": SV_OPERATORS,
        "checks": "top:cal_spi_during_pass,cal_window_commits,cal_proc_reset_build,cal_reset_ctrl,cal_reset_proc",
    },
    "detection": {
        "files": ["rtl/engine/rdp_detect.sv"],
        "sections": {"rtl/engine/rdp_detect.sv": ["Settings of the pass", "Capture and range window sums", "Sweep",
                                                  "Evaluation"]},
        "operators": SV_OPERATORS,
        "checks": "top:detect_doppler,detect_range_ca,detect_range_go,detect_peak,detect_all,detect_commit_in_pass,"
                  "detect_reset_proc,detect_reset_ctrl,detect_forward_full",
    },
}


def file_kind(path):
    if path.endswith((".sv", ".v", ".svh")):
        return "sv"
    if path.endswith(".lpf"):
        return "lpf"
    if path.endswith(".mk") or os.path.basename(path) == "Makefile":
        return "mk"
    raise ValueError(f"no fault operators for {path}")


COMMENT = {"sv": "//", "lpf": "#", "mk": "#"}

# Files searched when a row's line is no longer in its own file
SEARCH = {"sv": ["rtl/**/*.sv"], "lpf": ["constraints/*.lpf"], "mk": ["flow/*.mk", "Makefile"]}


def area_files(root, area):
    files = []
    for pattern in AREAS[area]["files"]:
        files += [os.path.relpath(path, root) for path in glob.glob(os.path.join(root, pattern), recursive=True)]
    return sorted(set(files))


RULE = re.compile(r"^\s*(//|#)\s*-{20,}\s*$")


def area_lines(source, area):
    """Line numbers of the source that the area draws from, None for all.
    A section runs from its ruled title to the next ruled title."""
    titles = AREAS[area].get("sections", {}).get(source.path)
    if titles is None:
        return None
    lines = source.lines
    starts = [(index + 1, lines[index].strip().lstrip("/#").strip())
              for index in range(1, len(lines) - 1)
              if RULE.match(lines[index - 1]) and RULE.match(lines[index + 1])]
    allowed = set()
    for index, (number, title) in enumerate(starts):
        if title in titles:
            end = starts[index + 1][0] - 1 if index + 1 < len(starts) else len(lines) + 1
            allowed.update(range(number, end))
    missing = set(titles) - {title for _, title in starts}
    if missing:
        raise ValueError(f"{source.path} has no section {', '.join(sorted(missing))}")
    return allowed


# ---------------------------------------------------------------------------
# Source files
# ---------------------------------------------------------------------------

class Source:
    """One file split into lines, with each line's code part and analysis."""

    def __init__(self, root, path):
        self.path = path
        self.kind = file_kind(path)
        with open(os.path.join(root, path)) as handle:
            self.lines = handle.read().split("\n")
        self.codes = []
        in_block = False
        for line in self.lines:
            code = line
            if self.kind == "sv":
                code, in_block = strip_block_comments(code, in_block)
                code = code_part(code, "//")
            else:
                code = code_part(code, COMMENT[self.kind])
            self.codes.append(code)
        self._analysed = {}

    def analysis(self, number):
        if number not in self._analysed:
            code = self.codes[number - 1]
            if self.kind == "sv":
                try:
                    self._analysed[number] = SvLine(code)
                except ValueError:
                    self._analysed[number] = SvLine("")
            else:
                self._analysed[number] = PlainLine(code)
        return self._analysed[number]

    def sites(self, number, operator):
        operator = OPERATOR[operator]
        if operator.kind != self.kind:
            return []
        return operator.sites(self.analysis(number))

    def normalized(self, number):
        return normalize(self.codes[number - 1])

    def context(self, number, before=2, after=2):
        """Normalized neighbouring code lines, blank and comment lines skipped."""
        previous, following = [], []
        index = number - 2
        while index >= 0 and len(previous) < before:
            text = normalize(self.codes[index])
            if text:
                previous.insert(0, text)
            index -= 1
        index = number
        while index < len(self.codes) and len(following) < after:
            text = normalize(self.codes[index])
            if text:
                following.append(text)
            index += 1
        return previous, following

    def mutate(self, number, site):
        """The file's text with one site of line `number` replaced. Comment
        stripping keeps columns, so code positions are line positions."""
        start, end, replacement = site[:3]
        line = self.lines[number - 1]
        new = line[:start] + replacement + line[end:]
        if self.kind == "lpf" and not new.strip():
            new = ""
        lines = list(self.lines)
        lines[number - 1] = new
        return "\n".join(lines)


class PlainLine:
    def __init__(self, code):
        self.code = code
        self.skip = False


def strip_block_comments(line, in_block):
    """Blanks out /* */ comment text, keeping the columns of the rest."""
    result, index = [], 0
    while index < len(line):
        if in_block:
            end = line.find("*/", index)
            if end < 0:
                result.append(" " * (len(line) - index))
                return "".join(result), True
            result.append(" " * (end + 2 - index))
            index, in_block = end + 2, False
        else:
            start = line.find("/*", index)
            comment = line.find("//", index)
            if start < 0 or (0 <= comment < start):
                result.append(line[index:])
                break
            result.append(line[index:start])
            index, in_block = start, True
            result.append("  ")
            index += 2
    return "".join(result), in_block


def normalize(code):
    return " ".join(code.split())


# ---------------------------------------------------------------------------
# Anchors
# ---------------------------------------------------------------------------
#
# A row keeps its line's normalized text and two code lines on either side.
# The row follows its line to the candidate where the operator applies and
# whose text and context are most alike, first in the row's own file and
# then in every file of the same kind.

TEXT_WEIGHT = 0.6
ACCEPT = 0.72
TEXT_FLOOR = 0.6
AMBIGUOUS = 0.02


class AnchorError(Exception):
    pass


def similarity(a, b):
    if a == b:
        return 1.0
    return difflib.SequenceMatcher(None, a, b, autojunk=False).ratio()


def score(source, number, text, before, after):
    previous, following = source.context(number, len(before), len(after))
    line_score = similarity(source.normalized(number), text)
    context_score = similarity(" \u2502 ".join(previous + following), " \u2502 ".join(before + after))
    return line_score, TEXT_WEIGHT * line_score + (1 - TEXT_WEIGHT) * context_score


def candidates(source, operator):
    for number in range(1, len(source.lines) + 1):
        if source.normalized(number) and source.sites(number, operator):
            yield number


def resolve(root, row, sources=None):
    """(Source, line number, exact) where the row's fault now lives."""
    sources = sources if sources is not None else {}

    def load(path):
        if path not in sources:
            sources[path] = Source(root, path)
        return sources[path]

    kind = file_kind(row["file"])
    searches = []
    if os.path.exists(os.path.join(root, row["file"])):
        searches.append([row["file"]])
    others = set()
    for pattern in SEARCH[kind]:
        others |= {os.path.relpath(path, root) for path in glob.glob(os.path.join(root, pattern), recursive=True)}
    searches.append(sorted(others - {row["file"]}))

    for paths in searches:
        same, alike = [], []
        for path in paths:
            source = load(path)
            for number in candidates(source, row["operator"]):
                line_score, total = score(source, number, row["text"], row["before"], row["after"])
                if line_score == 1.0:
                    same.append((total, path, number))
                elif total >= ACCEPT and line_score >= TEXT_FLOOR:
                    alike.append((total, path, number))
        for group in (same, alike):
            if not group:
                continue
            group.sort(key=lambda item: (-item[0], item[1], item[2]))
            best = group[0]
            if len(group) > 1 and best[0] - group[1][0] < AMBIGUOUS:
                places = ", ".join(f"{item[1]}:{item[2]} ({item[0]:.2f})" for item in group[:3])
                raise AnchorError(f"{row['id']}: anchor matches more than one line ({places}); "
                                  "update the row by hand with draw.py follow")
            return load(best[1]), best[2], group is same and best[0] == 1.0
    raise AnchorError(f"{row['id']}: no line matches the anchor {row['text']!r} of {row['file']}:{row['line']} "
                      f"for {row['operator']}; update the row by hand (draw.py follow, or draw.py mark "
                      "with 'does not build' or 'logic deleted')")


def pick_site(sites, row):
    """The row's site, found by its original text where the line has changed."""
    if not sites:
        return None
    index = int(row["site"])
    if index < len(sites) and sites[index][3] == row["token"]:
        return sites[index]
    same = [site for site in sites if site[3] == row["token"]]
    if same:
        return same[min(index, len(same) - 1)] if len(same) > 1 else same[0]
    return sites[min(index, len(sites) - 1)]


def line_sites(source, number, operator):
    """Sites with their original text: (start, end, replacement, original)."""
    code = source.codes[number - 1]
    return [(start, end, replacement, code[start:end]) for start, end, replacement in
            source.sites(number, operator)]


# ---------------------------------------------------------------------------
# Fault table
# ---------------------------------------------------------------------------

COLUMNS = ["id", "area", "file", "line", "operator", "site", "token", "mutant", "checks", "status", "reason",
           "text", "before", "after"]
STATUSES = ("active", "equivalent", "removed")
REMOVAL_REASONS = ("does not build", "logic deleted")

BANNER = """\
# ============================================================================
# table.tsv
# Planted fault table of the mutation run
# ============================================================================
#
# Generated by tests/mutation/draw.py. Rows are added by its draw command and
# changed only by its mark and follow commands. Columns are tab separated;
# before and after hold the anchor's context lines as JSON lists.
#"""


class TableError(Exception):
    pass


def read_table(path=TABLE):
    if not os.path.exists(path):
        return [], []
    draws, rows, header = [], [], None
    with open(path) as handle:
        for number, line in enumerate(handle.read().split("\n"), 1):
            if not line.strip():
                continue
            if line.startswith("#"):
                if line.startswith(("# draw ", "# mark ", "# follow ")):
                    draws.append(line[2:])
                continue
            fields = line.split("\t")
            if header is None:
                if fields != COLUMNS:
                    raise TableError(f"{path}:{number}: header row must be {' '.join(COLUMNS)}")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                raise TableError(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
            row = dict(zip(COLUMNS, fields))
            try:
                row["before"] = json.loads(row["before"])
                row["after"] = json.loads(row["after"])
            except ValueError as error:
                raise TableError(f"{path}:{number}: context is not JSON: {error}")
            if row["operator"] not in OPERATOR:
                raise TableError(f"{path}:{number}: unknown operator {row['operator']}")
            if row["status"] not in STATUSES:
                raise TableError(f"{path}:{number}: unknown status {row['status']}")
            if row["status"] == "removed" and row["reason"] not in REMOVAL_REASONS:
                raise TableError(f"{path}:{number}: a row is removed only because it "
                                 f"{' or '.join(repr(r) for r in REMOVAL_REASONS)}")
            if row["status"] == "equivalent" and not row["reason"]:
                raise TableError(f"{path}:{number}: an equivalent row needs its reason")
            if not row["checks"].strip():
                raise TableError(f"{path}:{number}: row without checks")
            rows.append(row)
    ids = [row["id"] for row in rows]
    if len(set(ids)) != len(ids):
        raise TableError(f"{path}: repeated row id")
    return draws, rows


def write_table(draws, rows, path=TABLE):
    lines = [BANNER]
    lines += [f"# {draw}" for draw in draws]
    lines.append("\t".join(COLUMNS))
    for row in rows:
        fields = []
        for column in COLUMNS:
            value = row[column]
            if column in ("before", "after"):
                value = json.dumps(value)
            value = str(value)
            if "\t" in value or "\n" in value:
                raise TableError(f"{row['id']}: {column} holds a tab or line break")
            fields.append(value)
        lines.append("\t".join(fields))
    with open(path + ".partial", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".partial", path)
