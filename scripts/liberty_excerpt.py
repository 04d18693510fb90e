#!/usr/bin/env python3
"""Set the Liberty views' arcs beside the sign-off timing of the same paths.

Usage: liberty_excerpt.py VIEWS TIMING RUN SIGNOFF_RUN OUT

VIEWS holds cde_SS.lib and cde_FF.lib, and TIMING is the timing folder of a
sign-off run (func/SS and func/FF, each with sta.tsv). For one input and one
output of each interface, and for both clocks, the excerpt gives the model's
arc and the figure that sign-off timed for the same path, both in ps from the
block's pins, and whether they agree within 1% or 0.5 ps. A missing file,
port, arc or slack, and any slack or sink latency that the timing session
does not reproduce, is an error.
"""
import os
import re
import subprocess
import sys

CORNERS = ('SS', 'FF')

# One input and one output of each interface, with the arcs and clock port of each
TIMED = [
    ('snap_i[0]', ('setup', 'hold'), 'clk'),
    ('res_ready', ('setup', 'hold'), 'clk'),
    ('res_valid', ('clock-to-output',), 'clk'),
    ('apb_paddr[8]', ('setup', 'hold'), 'pclk'),
    ('apb_prdata[0]', ('clock-to-output',), 'pclk'),
    ('irq', ('clock-to-output',), 'pclk'),
]
INTERFACES = {'snap_i[0]': 'snapshot', 'res_ready': 'result', 'res_valid': 'result',
              'apb_paddr[8]': 'APB', 'apb_prdata[0]': 'APB', 'irq': 'interrupt'}
SCAN = [('scan', 'input', 'scan_in[0]'), ('scan', 'output', 'scan_out[0]')]


def fail(message):
    sys.exit('liberty_excerpt: ' + message)


def read(path):
    try:
        with open(path) as f:
            return f.read()
    except OSError as error:
        fail(str(error))


def liberty(path):
    """Pin name -> list of (timing_type, related_pin, {table: values})."""
    pins = {}
    pin = None
    arc = None
    table = None
    for line in read(path).splitlines():
        m = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if m:
            pin = m.group(1)
            pins[pin] = []
            continue
        if re.match(r'\s*bus\s*\(', line):
            pin = None
        if pin is None:
            continue
        if re.match(r'\s*timing\s*\(', line):
            arc = {'type': None, 'related': None, 'tables': {}}
            pins[pin].append(arc)
        elif arc is not None and (m := re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)):
            arc['related'] = m.group(1)
        elif arc is not None and (m := re.match(r'\s*timing_type\s*:\s*"?(\w+)"?', line)):
            arc['type'] = m.group(1)
        elif arc is not None and (m := re.match(r'\s*(\w+)\s*\(\s*(\w+)\s*\)\s*\{', line)):
            table = m.group(1)
        elif arc is not None and (m := re.match(r'\s*index_1\s*\(\s*"([^"]+)"', line)):
            arc['tables'].setdefault(table, {})['index'] = [float(v) for v in m.group(1).split(',')]
        elif arc is not None and (m := re.match(r'\s*values\s*\(\s*"([^"]+)"', line)):
            arc['tables'].setdefault(table, {})['values'] = [float(v) for v in m.group(1).split(',')]
    if not pins:
        fail(path + ' has no pins')
    return pins


def at_load(table, load):
    index, values = table.get('index'), table['values']
    if not index:
        return values[0]
    for i in range(len(index) - 1):
        if index[i] <= load <= index[i + 1] or i == len(index) - 2:
            return values[i] + (values[i + 1] - values[i]) * (load - index[i]) / (index[i + 1] - index[i])


def arc(pins, pin, kind, load):
    """Worse of rise and fall of one arc of a pin, in ps."""
    if pin not in pins:
        fail('no pin ' + pin)
    names = {'setup': ('setup_rising', ('rise_constraint', 'fall_constraint')),
             'hold': ('hold_rising', ('rise_constraint', 'fall_constraint')),
             'clock-to-output': ('rising_edge', ('cell_rise', 'cell_fall')),
             'insertion min': ('min_clock_tree_path', ('cell_rise',)),
             'insertion max': ('max_clock_tree_path', ('cell_rise',))}
    timing_type, tables = names[kind]
    for entry in pins[pin]:
        if entry['type'] == timing_type:
            found = [at_load(entry['tables'][t], load) for t in tables if t in entry['tables']]
            if found:
                return min(found) if kind == 'insertion min' else max(found), entry['related']
    return None, None


def slacks(folder):
    """Slack lines and register clock latencies of one corner of a sign-off run."""
    found, sinks = [], {}
    for line in read(folder + '/sta.tsv').splitlines():
        fields = line.split('\t')
        if fields[0] == 'slack':
            found.append((fields[1], fields[2], float(fields[4]) * 1000, fields[5], fields[6]))
        elif fields[0] == 'sink':
            sinks.setdefault(fields[1], {})[fields[2]] = float(fields[3]) * 1000
    if not found or not sinks:
        fail(folder + ' has no slacks or sinks')
    return found, sinks


def terms(run, corner, scratch):
    """Path terms of the excerpt's ports, timed on the sign-off run's own database and parasitics."""
    path = '%s/%s_terms.tsv' % (scratch, corner)
    ports = ' '.join('{%s} {%s} %s' % (port, ' '.join(kinds), clock) for port, kinds, clock in TIMED)
    env = dict(os.environ, CORNER=corner, DATABASE=run + '/layout/final.odb',
               SPEF='%s/parasitics/%s.spef' % (run, corner), TERMS=path, PORTS=ports)
    log = '%s/%s_terms.log' % (scratch, corner)
    print('liberty_excerpt: timing the paths at %s on %s, log in %s' % (corner, run, log))
    with open(log, 'w') as f:
        status = subprocess.call(['openroad', '-exit', '-no_init', '-threads', '2', 'scripts/liberty_excerpt.tcl'],
                                 stdout=f, stderr=subprocess.STDOUT, env=env)
    if status != 0 or not os.path.exists(path):
        fail('the timing session at %s failed, see %s' % (corner, log))
    paths, stages, sinks = {}, {}, {}
    for line in read(path).splitlines():
        fields = line.split('\t')
        if fields[0] == 'path':
            port, kind, rf = fields[1:4]
            paths.setdefault((port, kind), {})[rf] = dict(zip(
                ('slack', 'required', 'start', 'data_stage', 'capture', 'clock_stage', 'margin'),
                map(float, fields[4:11])), endpoint=fields[11])
        elif fields[0] == 'stage':
            stages[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == 'sink':
            sinks.setdefault(fields[1], {})[fields[2]] = (float(fields[3]), float(fields[4]), fields[5] == '1')
        else:
            fail('unparsed line in %s: %s' % (path, line))
    return paths, stages, sinks


def timed(found, paths, port, kind):
    """The sign-off figure of the path that the arc models, in ps, with its slack.

    The worst slack of the port comes from sign-off. The timing session must give
    the same slack for the same port, and its required time and stages then
    turn that slack into the delay from the block's pins.
    """
    side = 'min' if kind == 'hold' else 'max'
    if kind == 'clock-to-output':
        listed = [s for (m, t, s, end, start) in found if m == 'max' and t == 'output setup' and end == port]
    else:
        listed = [s for (m, t, s, end, start) in found if m == side and t == kind and start == port]
    if not listed:
        fail('sign-off lists no %s slack for %s' % (kind, port))
    slack = min(listed)
    edges = paths.get((port, kind))
    if not edges or set(edges) != {'rise', 'fall'}:
        fail('the timing session gives no %s path at %s for both edges' % (kind, port))
    session = min(edge['slack'] for edge in edges.values())
    if abs(session - slack) > 0.01:
        fail('the timing session gives %s slack %.3f ps at %s, sign-off %.3f ps' % (kind, session, port, slack))
    figures = []
    for edge in edges.values():
        if kind == 'setup':
            arrival = edge['required'] - edge['slack']
            figures.append(arrival - edge['start'] - edge['data_stage'] - (edge['capture'] - edge['clock_stage'])
                           + edge['margin'])
        elif kind == 'hold':
            arrival = edge['required'] + edge['slack']
            figures.append(edge['capture'] - edge['clock_stage'] - (arrival - edge['start'] - edge['data_stage'])
                           + edge['margin'])
        else:
            figures.append(edge['required'] - edge['slack'] - edge['clock_stage'])
    return max(figures), slack


def insertion(listed, stages, sinks, clock):
    """Earliest and latest rising insertion over the sinks, after the clock's first stage."""
    timed_sinks = sinks.get(clock, {})
    if not listed.get(clock):
        fail('sign-off lists no %s sinks' % clock)
    for pin, middle in listed[clock].items():
        if pin not in timed_sinks:
            fail('the timing session does not reach sink ' + pin)
        early, late, macro = timed_sinks[pin]
        if abs((early + late) / 2 - middle) > 0.01:
            fail('the timing session puts sink %s at %.3f ps, sign-off at %.3f ps' % (pin, (early + late) / 2, middle))
    counted = {pin: times for pin, times in timed_sinks.items() if pin in listed[clock] or times[2]}
    early_stage, late_stage = stages[clock]
    return (min(t[0] for t in counted.values()) - early_stage,
            max(t[1] for t in counted.values()) - late_stage,
            sum(1 for t in counted.values() if t[2]))


def agree(model, figure):
    return abs(model - figure) <= max(0.5, 0.01 * abs(figure))


def main(argv):
    if len(argv) != 6:
        sys.exit(__doc__)
    views, timing, run, signoff_run, out = argv[1:]
    models = {c: liberty('%s/cde_%s.lib' % (views, c)) for c in CORNERS}
    signoff_run_folder = os.path.dirname(os.path.normpath(timing))
    scratch = os.path.join(views, 'work')
    os.makedirs(scratch, exist_ok=True)
    load = 4.0
    rows = []
    for corner in CORNERS:
        found, listed = slacks('%s/func/%s' % (timing, corner))
        paths, stages, sinks = terms(signoff_run_folder, corner, scratch)
        for port, kinds, clock in TIMED:
            for kind in kinds:
                model, related = arc(models[corner], port, kind, load)
                if model is None or related != clock:
                    fail('%s has no %s arc against %s at %s' % (port, kind, clock, corner))
                figure, slack = timed(found, paths, port, kind)
                rows.append((INTERFACES[port], port, related, kind, corner, model, figure, slack))
        print('liberty_excerpt: %s ports compared' % corner)

        # Compare each clock's insertion with the sinks' early and late latency
        for clock in ('clk', 'pclk'):
            early, late, macros = insertion(listed, stages, sinks, clock)
            for kind, figure in (('insertion min', early), ('insertion max', late)):
                model, related = arc(models[corner], clock, kind, load)
                if model is None:
                    fail('no %s arc on %s at %s' % (kind, clock, corner))
                rows.append(('clock', clock, clock, kind, corner, model, figure, None))
        print('liberty_excerpt: %s clocks compared' % corner)
    order = [port for port, kinds, clock in TIMED] + ['clk', 'pclk']
    rows.sort(key=lambda row: (order.index(row[1]), CORNERS.index(row[4])))

    lines = ['Generated by scripts/liberty_excerpt.py (make views-excerpt) from the views of %s and the timing of %s'
             % (run, signoff_run), '',
             'Mode func, every figure in ps from the block\'s pins. Liberty: the worse of rise and fall, clock-to-output',
             'at %.0f fF, insertion on the rising edge. Sign-off: the same path\'s delay, taken from the worst slack that' % load,
             '%s lists for the port. The slack is reproduced on %s\'s database and parasitics, and the path\'s required' % (signoff_run, signoff_run),
             'time, check margin and stages then turn it back into the delay from the pins, without the budget, its',
             'reference pin latency, the clock uncertainty and the stage from each port to its nearest load, which',
             'the driving cell sets. Insertion: the earliest and latest rising clock latency at the sinks that',
             '%s lists (flops) and at the SRAM clock pins, whose latency it does not list. Agreement: within 1%% or 0.5 ps.' % signoff_run, '',
             '%-10s %-14s %-6s %-16s %-6s %10s %10s %8s %8s  %s'
             % ('interface', 'port', 'clock', 'arc', 'corner', 'Liberty', 'sign-off', 'diff', 'slack', 'agree')]
    agreed = 0
    for interface, port, related, kind, corner, model, figure, slack in rows:
        same = agree(model, figure)
        agreed += same
        lines.append('%-10s %-14s %-6s %-16s %-6s %10.1f %10.1f %8.1f %8s  %s'
                     % (interface, port, related, kind, corner, model, figure, model - figure,
                        '' if slack is None else '%.1f' % slack, 'yes' if same else 'no'))
    for interface, direction, port in SCAN:
        lines.append('%-10s %-14s not in the views: scan ports are timed in shift mode only' % (interface, port))
    lines += ['', '%d of %d arcs agree' % (agreed, len(rows))]
    with open(out, 'w') as f:
        f.write('\n'.join(lines) + '\n')
    print('liberty_excerpt: %d of %d arcs agree, written to %s' % (agreed, len(rows), out))


if __name__ == '__main__':
    main(sys.argv)
