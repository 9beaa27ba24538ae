#!/usr/bin/env python3
"""Compare two flat gate-level netlists of one design by register cones.

Cell names of a flat synthesis are made up (_012345_), so cells are matched by structure: each net gets a signature,
the hash of its driving cell's type and output pin and of the signatures of that cell's inputs, down to the
boundaries (ports, constants, registers, clock gates, macros, which are named after their instance). A cell of one
netlist is matched where a cell with the same signature is in the other. A register's cone is the same where all its
input pins have the same signatures. Two levels are given: exact (cell types as mapped, drive and Vt included) and
logic (drive and Vt dropped, buffers passed through, inverter pairs cancelled), which tells resizing from remapping.

Cells are grouped by the boundaries that they feed: the group of a boundary is the first part of its hierarchical
name, or the match of a --group pattern (for example one multiplier lane); a cell that feeds several groups is
counted under 'shared'.

  compare_netlist_cones.py A.v B.v --liberty LIB.. [--group REGEX..] [--list N] [--json FILE]
      [--modules A_HIER.v B_HIER.v]

--modules also compares the module texts of two hierarchical netlists of the same builds (modules kept apart),
byte for byte but for the header comment, with their cell counts.

Exit code 0 whatever the differences; 2 on a parse error.
"""
import argparse
import collections
import gzip
import hashlib
import json
import re
import sys


def open_text(path):
    return gzip.open(path, 'rt') if path.endswith('.gz') else open(path)


def read_liberty(paths):
    """cell -> (set of output pins, sequential flag, area)"""
    cells = {}
    cell_re = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_re = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as f:
            for line in f:
                m = cell_re.match(line)
                if m:
                    cell = m.group(1)
                    cells[cell] = [set(), False, 0.0]
                    pin = None
                    continue
                if cell is None:
                    continue
                m = pin_re.match(line)
                if m:
                    pin = m.group(1)
                    continue
                s = line.strip()
                if s.startswith('direction') and pin is not None and 'output' in s:
                    cells[cell][0].add(pin)
                elif re.match(r'(ff|latch|statetable|clock_gating_integrated_cell)\b', s) or s.startswith('ff (') \
                        or s.startswith('latch ('):
                    cells[cell][1] = True
                elif s.startswith('area') and pin is None:
                    try:
                        cells[cell][2] = float(s.split(':')[1].strip(' ;'))
                    except ValueError:
                        pass
    return cells


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ranges = {}       # bus name -> (msb, lsb)
        self.ports_in = []
        self.ports_out = []
        self.insts = {}        # name -> (celltype, {pin: [bits]})
        self.assigns = []      # (lhs bits, rhs bits)
        self._parse()

    def _bits(self, expr):
        expr = expr.strip()
        if not expr:
            return []
        if expr.startswith('{'):
            out = []
            for part in split_concat(expr[1:-1]):
                out.extend(self._bits(part))
            return out
        m = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$", expr)
        if m:
            width = int(m.group(1))
            digits = m.group(3).replace('_', '')
            if m.group(2) == 'h':
                digits = ''.join(format(int(d, 16), '04b') if d not in 'xXzZ' else d * 4 for d in digits)
            digits = digits.rjust(width, '0')[-width:]
            return ['1\'b' + d.lower() for d in digits]
        if expr.startswith('\\'):
            name = expr.split()[0]
            rest = expr[len(name):].strip()
            name = name[1:]
        else:
            m = re.match(r'^([A-Za-z_][\w$]*)\s*(.*)$', expr)
            if not m:
                raise ValueError('cannot read %r in %s' % (expr, self.path))
            name, rest = m.group(1), m.group(2)
        if rest:
            m = re.match(r'^\[(\d+)(?::(\d+))?\]$', rest.replace(' ', ''))
            if not m:
                raise ValueError('cannot read %r in %s' % (expr, self.path))
            if m.group(2) is None:
                return ['%s[%s]' % (name, m.group(1))]
            msb, lsb = int(m.group(1)), int(m.group(2))
            step = -1 if msb >= lsb else 1
            return ['%s[%d]' % (name, i) for i in range(msb, lsb + step, step)]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ['%s[%d]' % (name, i) for i in range(msb, lsb + step, step)]
        return [name]

    def _parse(self):
        with open_text(self.path) as f:
            text = f.read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        m = re.search(r'\bmodule\b.*?;', text, flags=re.S)
        if not m:
            raise ValueError('no module in %s' % self.path)
        body = text[m.end():text.rindex('endmodule')]
        n = len(body)
        # statements end at ';' outside escaped names
        statements = []
        buf = []
        i = 0
        while i < n:
            c = body[i]
            if c == '\\':
                j = i
                while j < n and not body[j].isspace():
                    j += 1
                buf.append(body[i:j])
                i = j
                continue
            if c == ';':
                statements.append(''.join(buf).strip())
                buf = []
            else:
                buf.append(c)
            i += 1
        for s in statements:
            if not s:
                continue
            head = s.split(None, 1)[0]
            if head in ('input', 'output', 'wire', 'inout'):
                rest = s[len(head):].strip()
                rng = None
                r = re.match(r'^\[(\d+):(\d+)\]\s*(.*)$', rest, flags=re.S)
                if r:
                    rng = (int(r.group(1)), int(r.group(2)))
                    rest = r.group(3)
                names = [x.strip() for x in rest.split(',') if x.strip()]
                for nm in names:
                    nm = nm[1:].split()[0] if nm.startswith('\\') else nm
                    if rng:
                        self.ranges[nm] = rng
                    if head == 'input':
                        self.ports_in.append(nm)
                    elif head == 'output':
                        self.ports_out.append(nm)
                continue
            if head == 'assign':
                lhs, rhs = s[len(head):].split('=', 1)
                self.assigns.append((self._bits(lhs), self._bits(rhs)))
                continue
            # instance: TYPE NAME ( .PIN(expr), .. )
            m = re.match(r'^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$', s, flags=re.S)
            if not m:
                raise ValueError('cannot read statement %r in %s' % (s[:120], self.path))
            ctype, name, conns = m.group(1), m.group(2), m.group(3)
            if name.startswith('\\'):
                name = name[1:]
            pins = {}
            for pm in re.finditer(r'\.(\w+)\s*\(', conns):
                start = pm.end()
                depth = 1
                k = start
                while depth:
                    ch = conns[k]
                    if ch == '\\':
                        while not conns[k].isspace():
                            k += 1
                        continue
                    if ch == '(':
                        depth += 1
                    elif ch == ')':
                        depth -= 1
                    k += 1
                pins[pm.group(1)] = self._bits(conns[start:k - 1])
            self.insts[name] = (ctype, pins)

    def port_bits(self, names):
        out = []
        for nm in names:
            out.extend(self._bits(nm))
        return out


def split_concat(s):
    parts, buf, i = [], [], 0
    while i < len(s):
        c = s[i]
        if c == '\\':
            j = i
            while j < len(s) and not s[j].isspace():
                j += 1
            buf.append(s[i:j])
            i = j
            continue
        if c == ',':
            parts.append(''.join(buf))
            buf = []
        else:
            buf.append(c)
        i += 1
    if ''.join(buf).strip():
        parts.append(''.join(buf))
    return parts


def register_key(name):
    """a register's name without the mapping tag that synthesis appends ($_DFF_P_, $_SDFFE_PP0P_ ..)"""
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)


def logic_type(ctype):
    """NAND2x1p5_ASAP7_75t_SL -> NAND2 (drive and Vt dropped)"""
    base = re.sub(r'_ASAP7_\w+$', '', ctype)
    return re.sub(r'x\d+(p\d+)?(_\w+)?$', '', base) or base


class Analysis:
    def __init__(self, net, lib, groups):
        self.net = net
        self.lib = lib
        self.group_res = [re.compile(g) for g in groups]
        driver = {}            # bit -> (inst, pin)
        readers = collections.defaultdict(list)
        alias = {}
        for lhs, rhs in net.assigns:
            for a, b in zip(lhs, rhs):
                alias[a] = b
        self.alias = alias
        for name, (ctype, pins) in net.insts.items():
            outs = lib.get(ctype, (None,))[0]
            if outs is None:
                raise SystemExit('cell %s of %s is in no liberty file given' % (ctype, name))
            for pin, bits in pins.items():
                for b in bits:
                    b = self.resolve(b)
                    if pin in outs:
                        driver[b] = (name, pin)
                    else:
                        readers[b].append((name, pin))
        self.driver = driver
        self.readers = readers
        self.boundary = {name for name, (ctype, pins) in net.insts.items() if not self._comb(ctype)}
        self.in_ports = set(net.port_bits(net.ports_in))
        self.out_ports = [self.resolve(b) for b in net.port_bits(net.ports_out)]
        self.out_port_names = net.port_bits(net.ports_out)
        self.exact = {}
        self.logic = {}

    def _comb(self, ctype):
        # black boxes (macros) have no function in the liberty used here and count as boundaries via the flag
        return not self.lib[ctype][1] and not ctype.startswith('fakeram')

    def resolve(self, b):
        seen = 0
        while b in self.alias and seen < 100:
            b = self.alias[b]
            seen += 1
        return b

    def group_of(self, name):
        for r in self.group_res:
            m = r.match(name)
            if m:
                return m.group(0)
        return name.split('.', 1)[0] if '.' in name else '(top)'

    def signatures(self):
        """signatures of every net, exact and logic, computed without recursion"""
        exact, logic = self.exact, self.logic
        insts = self.net.insts

        def base(b):
            if b.startswith("1'b"):
                return ('const', b)
            if b in self.in_ports:
                return ('port', b)
            d = self.driver.get(b)
            if d is None:
                return ('undriven', b)
            name, pin = d
            if name in self.boundary:
                return ('reg', register_key(name), pin)
            return None

        def h(*parts):
            return hashlib.blake2b(repr(parts).encode(), digest_size=12).hexdigest()

        order = []
        state = {}
        for name in insts:
            if name in self.boundary or name in state:
                continue
            stack = [(name, False)]
            while stack:
                cur, done = stack.pop()
                if done:
                    state[cur] = 2
                    order.append(cur)
                    continue
                if state.get(cur) == 2:
                    continue
                if state.get(cur) == 1:
                    continue
                state[cur] = 1
                stack.append((cur, True))
                ctype, pins = insts[cur]
                outs = self.lib[ctype][0]
                for pin, bits in pins.items():
                    if pin in outs:
                        continue
                    for b in bits:
                        b = self.resolve(b)
                        if base(b) is None:
                            d = self.driver[b][0]
                            if state.get(d) is None:
                                stack.append((d, False))
        self.order = order
        for cur in order:
            ctype, pins = insts[cur]
            outs = self.lib[ctype][0]
            ins_e, ins_l = [], []
            for pin in sorted(pins):
                if pin in outs:
                    continue
                for b in pins[pin]:
                    b = self.resolve(b)
                    bb = base(b)
                    if bb is not None:
                        ins_e.append((pin, h(*bb)))
                        ins_l.append((pin, ('leaf', h(*bb))))
                    else:
                        ins_e.append((pin, exact.get(b, 'loop')))
                        ins_l.append((pin, logic.get(b, 'loop')))
            lt = logic_type(ctype)
            for pin in pins:
                if pin not in outs:
                    continue
                for b in pins[pin]:
                    b = self.resolve(b)
                    exact[b] = h(ctype, pin, tuple(ins_e))
                    if (lt.startswith('BUF') or lt.startswith('HB')) and len(ins_l) == 1:
                        logic[b] = ins_l[0][1]
                    elif lt.startswith('INV') and len(ins_l) == 1:
                        src = ins_l[0][1]
                        if isinstance(src, tuple) and src[0] == 'inv':
                            logic[b] = src[1]
                        else:
                            logic[b] = ('inv', src)
                    else:
                        logic[b] = ('cell', h(lt, pin, tuple((x[0], repr(x[1])) for x in ins_l)))
        # cell signature = that of its first output
        self.cell_exact = {}
        for cur in order:
            ctype, pins = insts[cur]
            outs = sorted(p for p in pins if p in self.lib[ctype][0])
            if outs and pins[outs[0]]:
                self.cell_exact[cur] = exact[self.resolve(pins[outs[0]][0])]

    def leaf_sig(self, b, level):
        b = self.resolve(b)
        if b.startswith("1'b"):
            return ('const', b)
        if b in self.in_ports:
            return ('port', b)
        d = self.driver.get(b)
        if d is None:
            return ('undriven', b)
        if d[0] in self.boundary:
            return ('reg', register_key(d[0]), d[1])
        return (self.exact if level == 'exact' else self.logic)[b]

    def sinks(self):
        """boundary key -> (group, {pin: signature}) for registers, clock gates, macros and output ports"""
        out = {}
        for name in self.boundary:
            ctype, pins = self.net.insts[name]
            outs = self.lib[ctype][0]
            e, l = {}, {}
            for pin, bits in pins.items():
                if pin in outs:
                    continue
                e[pin] = tuple(repr(self.leaf_sig(b, 'exact')) for b in bits)
                l[pin] = tuple(repr(self.leaf_sig(b, 'logic')) for b in bits)
            out[register_key(name)] = (self.group_of(name), ctype, e, l)
        for nm, b in zip(self.out_port_names, self.out_ports):
            out['port:' + nm] = ('ports', 'port', {'': (repr(self.leaf_sig(b, 'exact')),)},
                                 {'': (repr(self.leaf_sig(b, 'logic')),)})
        return out

    def cell_groups(self):
        """combinational cell -> group that it feeds, or 'shared'"""
        groups = {}
        out_ports = set(self.out_ports)
        for cur in reversed(self.order):
            ctype, pins = self.net.insts[cur]
            outs = self.lib[ctype][0]
            gs = set()
            for pin, bits in pins.items():
                if pin not in outs:
                    continue
                for b in bits:
                    b = self.resolve(b)
                    for (rname, rpin) in self.readers.get(b, []):
                        if rname in self.boundary:
                            gs.add(self.group_of(rname))
                        else:
                            gs |= groups.get(rname, set())
                    if b in out_ports:
                        gs.add('ports')
            groups[cur] = gs
        return {c: (next(iter(g)) if len(g) == 1 else ('shared' if g else 'unread')) for c, g in groups.items()}


def explain(A, B, key, limit=12):
    """the first nets, from the boundary back, where the cones of A and B part: driver types or leaves differ"""
    def find(an):
        for name in an.boundary:
            if register_key(name) == key:
                return name
        return None
    na, nb = find(A), find(B)
    if na is None or nb is None:
        print('explain %s: not in both netlists' % key)
        return
    pa, pb = A.net.insts[na][1], B.net.insts[nb][1]
    todo = []
    for pin in sorted(pa):
        if pin in A.lib[A.net.insts[na][0]][0]:
            continue
        for x, y in zip(pa[pin], pb.get(pin, [])):
            todo.append((A.resolve(x), B.resolve(y), pin))
    seen = set()
    found = []
    while todo and len(found) < limit:
        x, y, where = todo.pop(0)
        if (x, y) in seen:
            continue
        seen.add((x, y))
        sx, sy = A.leaf_sig(x, 'exact'), B.leaf_sig(y, 'exact')
        if sx == sy:
            continue
        dx, dy = A.driver.get(x), B.driver.get(y)
        if not isinstance(sx, str) or not isinstance(sy, str) or dx is None or dy is None:
            found.append('%s: A %s / B %s' % (where, sx, sy))
            continue
        tx, ty = A.net.insts[dx[0]][0], B.net.insts[dy[0]][0]
        if tx != ty or dx[1] != dy[1]:
            found.append('%s: A %s.%s (%s) / B %s.%s (%s)' % (where, dx[0], dx[1], tx, dy[0], dy[1], ty))
            continue
        ia, ib = A.net.insts[dx[0]][1], B.net.insts[dy[0]][1]
        for pin in sorted(ia):
            if pin in A.lib[tx][0]:
                continue
            for u, v in zip(ia[pin], ib.get(pin, [])):
                todo.append((A.resolve(u), B.resolve(v), '%s<-%s.%s' % (where, tx, pin)))
    print('explain %s (A %s, B %s):' % (key, na, nb))
    for line in found:
        print('  ' + line)


def compare_modules(path_a, path_b):
    def modules(path):
        with open_text(path) as f:
            text = re.sub(r'/\*.*?\*/', '', f.read(), flags=re.S)
        out = {}
        for m in re.finditer(r'^module\s+(\S+?)\s*\(.*?^endmodule', text, flags=re.S | re.M):
            body = m.group(0)
            cells = len(re.findall(r'^\s+[A-Za-z_]\S*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(', body, flags=re.M))
            out[m.group(1)] = (hashlib.sha256(body.encode()).hexdigest()[:16], cells)
        return out
    ma, mb = modules(path_a), modules(path_b)
    print('modules: %s / %s' % (path_a, path_b))
    for name in sorted(set(ma) | set(mb)):
        a, b = ma.get(name), mb.get(name)
        state = 'identical' if a and b and a[0] == b[0] else 'differ'
        print('  %-24s %-9s instances %s / %s' % (name, state, a[1] if a else '-', b[1] if b else '-'))


def main():
    ap = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    ap.add_argument('a')
    ap.add_argument('b')
    ap.add_argument('--liberty', nargs='+', required=True)
    ap.add_argument('--group', action='append', default=[],
                    help='regex on boundary names whose match is a group of its own, e.g. ^u_engine\\.g_lane\\[\\d+\\]')
    ap.add_argument('--list', type=int, default=5, help='differing registers named per group')
    ap.add_argument('--json', help='write the figures as JSON')
    ap.add_argument('--modules', nargs=2, metavar=('A_HIER', 'B_HIER'),
                    help='hierarchical netlists of the same two builds: compare the kept modules\' texts')
    ap.add_argument('--explain', action='append', default=[],
                    help='a boundary (register name without its mapping tag): print where its two cones part')
    args = ap.parse_args()

    lib = read_liberty(args.liberty)
    res = []
    for path in (args.a, args.b):
        try:
            n = Netlist(path)
        except ValueError as e:
            print('error:', e, file=sys.stderr)
            sys.exit(2)
        an = Analysis(n, lib, args.group)
        an.signatures()
        res.append((an, an.sinks(), an.cell_groups()))
    (A, sa, ga), (B, sb, gb) = res

    # cells matched by exact signature (multiset), counted per group of netlist A / B
    ca = collections.Counter(A.cell_exact.values())
    cb = collections.Counter(B.cell_exact.values())
    table = collections.OrderedDict()

    def row(g):
        return table.setdefault(g, dict(cells_a=0, cells_b=0, area_a=0.0, area_b=0.0, only_a=0, only_b=0,
                                        regs=0, regs_exact=0, regs_logic=0, regs_only_a=0, regs_only_b=0,
                                        differ=[]))
    for side, ours, groups, theirs in (('a', A, ga, cb), ('b', B, gb, ca)):
        left = dict(theirs)
        for cell, sig in sorted(ours.cell_exact.items()):
            r = row(groups[cell])
            r['cells_' + side] += 1
            r['area_' + side] += lib[ours.net.insts[cell][0]][2]
            if left.get(sig, 0) > 0:
                left[sig] -= 1
            else:
                r['only_' + side] += 1
    for key in sorted(set(sa) | set(sb)):
        if key not in sb:
            row(sa[key][0])['regs_only_a'] += 1
            continue
        if key not in sa:
            row(sb[key][0])['regs_only_b'] += 1
            continue
        g, ta, ea, la = sa[key]
        _, tb, eb, lb = sb[key]
        r = row(g)
        r['regs'] += 1
        same_exact = ea == eb and ta == tb
        r['regs_exact'] += same_exact
        r['regs_logic'] += la == lb
        if not same_exact:
            r['differ'].append(key)

    total = row('TOTAL')
    for g, r in table.items():
        if g == 'TOTAL':
            continue
        for k in ('cells_a', 'cells_b', 'area_a', 'area_b', 'only_a', 'only_b', 'regs', 'regs_exact', 'regs_logic',
                  'regs_only_a', 'regs_only_b'):
            total[k] += r[k]
    print('A = %s\nB = %s' % (args.a, args.b))
    print('cells: combinational cells that feed the group (registers, clock gates and macros are boundaries);')
    print('only_a/only_b: cells without a structural twin in the other netlist; cones: boundaries (registers, gates,')
    print('macros, output ports) whose whole input cone is the same, exactly / in logic (drive, Vt, buffers aside)')
    hdr = '%-24s %8s %8s %9s %9s %7s %7s %7s %8s %8s' % ('group', 'cells_a', 'cells_b', 'area_a', 'area_b', 'only_a',
                                                        'only_b', 'cones', 'exact', 'logic')
    print(hdr)
    for g in sorted(table, key=lambda x: (x == 'TOTAL', x)):
        r = table[g]
        print('%-24s %8d %8d %9.2f %9.2f %7d %7d %7d %8d %8d' % (g, r['cells_a'], r['cells_b'], r['area_a'],
                                                               r['area_b'], r['only_a'], r['only_b'], r['regs'],
                                                               r['regs_exact'], r['regs_logic']))
    for g in sorted(table):
        r = table[g]
        if r['differ'] and g != 'TOTAL':
            print('%s: %d cones differ, e.g. %s' % (g, len(r['differ']), ', '.join(r['differ'][:args.list])))
        if r['regs_only_a'] or r['regs_only_b']:
            print('%s: %d boundaries only in A, %d only in B' % (g, r['regs_only_a'], r['regs_only_b']))
    for key in args.explain:
        explain(A, B, key)
    if args.modules:
        compare_modules(*args.modules)
    if args.json:
        with open(args.json, 'w') as f:
            json.dump({g: {k: (v if k != 'differ' else v[:200]) for k, v in r.items()} for g, r in table.items()},
                      f, indent=1)


if __name__ == '__main__':
    main()
