#!/usr/bin/env python3
"""Set the Liberty views' arcs beside the sign-off timing of the same paths.

Usage: liberty_excerpt.py VIEWS TIMING RUN SIGNOFF_RUN OUT

VIEWS holds the late and early models cde_MODE_CORNER_SIDE.lib of both modes
and corners, and TIMING is the timing folder of a sign-off run (func/SS,
func/FF, shift/SS and shift/FF, each with sta.tsv). For one input and one
output of each interface, the scan chains in shift mode, and both clocks, the
excerpt gives the model's arc and the figure that sign-off timed for the same
path, both in ps from the block's pins, and whether they agree within 1% or
0.5 ps. A missing file, port, arc or slack, any slack or sink latency that the
timing session does not reproduce, and any arc that does not agree, is an
error.
"""
import os
import re
import subprocess
import sys

CORNERS = ('SS', 'FF')
MODES = ('func', 'shift')

# One input and one output of each interface, with the arcs and clock port of each
# The late model serves setup and the early model hold, so each arc is read from the
# model that OpenSTA reads for its check.
TIMED = {
    'func': [
        ('snap_i[0]', ('setup', 'hold'), 'clk'),
        ('res_ready', ('setup', 'hold'), 'clk'),
        ('res_valid', ('clock-to-output', 'clock-to-output-early'), 'clk'),
        ('apb_paddr[8]', ('setup', 'hold'), 'pclk'),
        ('apb_prdata[0]', ('clock-to-output', 'clock-to-output-early'), 'pclk'),
        ('irq', ('clock-to-output', 'clock-to-output-early'), 'pclk'),
    ],
    'shift': [
        ('scan_in[0]', ('setup', 'hold'), 'clk'),
        ('scan_out[0]', ('clock-to-output', 'clock-to-output-early'), 'clk'),
        ('scan_in[14]', ('setup', 'hold'), 'pclk'),
        ('scan_out[14]', ('clock-to-output', 'clock-to-output-early'), 'pclk'),
        ('res_valid', ('clock-to-output', 'clock-to-output-early'), 'clk'),
        ('apb_prdata[0]', ('clock-to-output', 'clock-to-output-early'), 'pclk'),
    ],
}
INTERFACES = {'snap_i[0]': 'snapshot', 'res_ready': 'result', 'res_valid': 'result',
              'apb_paddr[8]': 'APB', 'apb_prdata[0]': 'APB', 'irq': 'interrupt',
              'scan_in[0]': 'scan', 'scan_out[0]': 'scan', 'scan_in[14]': 'scan', 'scan_out[14]': 'scan'}
SIDES = {'setup': 'late', 'clock-to-output': 'late', 'insertion max': 'late',
         'hold': 'early', 'clock-to-output-early': 'early', 'insertion min': 'early'}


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
             'clock-to-output-early': ('rising_edge', ('cell_rise', 'cell_fall')),
             'insertion min': ('min_clock_tree_path', ('cell_rise',)),
             'insertion max': ('max_clock_tree_path', ('cell_rise',))}
    timing_type, tables = names[kind]
    for entry in pins[pin]:
        if entry['type'] == timing_type:
            found = [at_load(entry['tables'][t], load) for t in tables if t in entry['tables']]
            if found:
                return min(found) if SIDES[kind] == 'early' and kind != 'hold' else max(found), entry['related']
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


def terms(run, mode, corner, scratch):
    """Start the timing session of the excerpt's ports on the sign-off run's own database and parasitics."""
    path = '%s/%s_%s_terms.tsv' % (scratch, mode, corner)
    ports = ' '.join('{%s} {%s} %s' % (port, ' '.join(kinds), clock) for port, kinds, clock in TIMED[mode])
    env = dict(os.environ, MODE=mode, CORNER=corner, DATABASE=run + '/layout/final.odb',
               SPEF='%s/parasitics/%s.spef' % (run, corner), TERMS=path, PORTS=ports)
    log = '%s/%s_%s_terms.log' % (scratch, mode, corner)
    if os.path.exists(path):
        os.remove(path)
    print('liberty_excerpt: timing the %s paths at %s on %s, log in %s' % (mode, corner, run, log))
    with open(log, 'w') as f:
        process = subprocess.Popen(['openroad', '-exit', '-no_init', '-threads', '2', 'scripts/liberty_excerpt.tcl'],
                                   stdout=f, stderr=subprocess.STDOUT, env=env)
    return process, path, log


def read_terms(session, mode, corner):
    """Path terms, clock stages and sink latencies that a timing session wrote."""
    process, path, log = session
    if process.wait() != 0 or not os.path.exists(path):
        fail('the %s timing session at %s failed, see %s' % (mode, corner, log))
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
    if kind == 'clock-to-output':
        listed = [s for (m, t, s, end, start) in found if m == 'max' and t == 'output setup' and end == port]
    elif kind == 'clock-to-output-early':
        listed = [s for (m, t, s, end, start) in found if m == 'min' and t == 'output hold' and end == port]
    else:
        side = 'min' if kind == 'hold' else 'max'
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
        elif kind == 'clock-to-output':
            figures.append(edge['required'] - edge['slack'] - edge['clock_stage'])
        else:
            figures.append(edge['required'] + edge['slack'] - edge['clock_stage'])
    return (min(figures) if kind == 'clock-to-output-early' else max(figures)), slack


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
    models = {(mode, corner, side): liberty('%s/cde_%s_%s_%s.lib' % (views, mode, corner, side))
              for mode in MODES for corner in CORNERS for side in ('late', 'early')}
    signoff_run_folder = os.path.dirname(os.path.normpath(timing))
    scratch = os.path.join(views, 'work')
    os.makedirs(scratch, exist_ok=True)
    load = 4.0
    rows = []
    for mode in MODES:

        # Time both corners side by side, two threads each
        sessions = {corner: terms(signoff_run_folder, mode, corner, scratch) for corner in CORNERS}
        for corner in CORNERS:
            found, listed = slacks('%s/%s/%s' % (timing, mode, corner))
            paths, stages, sinks = read_terms(sessions[corner], mode, corner)
            for port, kinds, clock in TIMED[mode]:
                for kind in kinds:
                    side = SIDES[kind]
                    model, related = arc(models[(mode, corner, side)], port, kind, load)
                    if model is None or related != clock:
                        fail('%s has no %s arc against %s in the %s %s %s model' % (port, kind, clock, mode, corner, side))
                    figure, slack = timed(found, paths, port, kind)
                    rows.append((mode, INTERFACES[port], port, related, kind, side, corner, model, figure, slack))
            print('liberty_excerpt: %s %s ports compared' % (mode, corner))

            # Compare each clock's insertion with the sinks' early and late latency
            for clock in ('clk', 'pclk'):
                early, late, macros = insertion(listed, stages, sinks, clock)
                for kind, figure in (('insertion min', early), ('insertion max', late)):
                    side = SIDES[kind]
                    model, related = arc(models[(mode, corner, side)], clock, kind, load)
                    if model is None:
                        fail('no %s arc on %s in the %s %s %s model' % (kind, clock, mode, corner, side))
                    rows.append((mode, 'clock', clock, clock, kind, side, corner, model, figure, None))
            print('liberty_excerpt: %s %s clocks compared' % (mode, corner))

    def order(row):
        ports = [port for port, kinds, clock in TIMED[row[0]]] + ['clk', 'pclk']
        return MODES.index(row[0]), ports.index(row[2]), CORNERS.index(row[6]), row[5] == 'early'
    rows.sort(key=order)

    lines = ['Generated by scripts/liberty_excerpt.py (make views-excerpt) from the views of %s and the timing of %s'
             % (run, signoff_run), '',
             'Modes func and shift, every figure in ps from the block\'s pins. The late model serves setup and the',
             'early model hold, so setup, late clock-to-output and the latest insertion are read from the late model,',
             'hold, early clock-to-output and the earliest insertion from the early one. Liberty: the worse of rise and',
             'fall for the check, clock-to-output at %.0f fF, insertion on the rising edge. Sign-off: the same path\'s' % load,
             'delay, taken from the worst slack that %s lists for the port (setup or output setup for the late' % signoff_run,
             'model, hold or output hold for the early one). The slack is reproduced on %s\'s database and' % signoff_run,
             'parasitics, and the path\'s required time, check margin and stages then turn it back into the delay from',
             'the pins, without the budget, its reference pin latency, the clock uncertainty and the stage from each',
             'port to its nearest load, which the driving cell sets. Insertion: the earliest and latest rising clock',
             'latency at the sinks that %s lists (flops) and at the SRAM clock pins, whose latency it does not' % signoff_run,
             'list. Agreement: within 1% or 0.5 ps.', '',
             '%-5s %-9s %-13s %-5s %-15s %-5s %-6s %9s %9s %7s %8s  %s'
             % ('mode', 'interface', 'port', 'clock', 'arc', 'model', 'corner', 'Liberty', 'sign-off', 'diff', 'slack', 'agree')]
    agreed = 0
    for mode, interface, port, related, kind, side, corner, model, figure, slack in rows:
        same = agree(model, figure)
        agreed += same
        lines.append('%-5s %-9s %-13s %-5s %-15s %-5s %-6s %9.1f %9.1f %7.1f %8s  %s'
                     % (mode, interface, port, related, kind.replace('-early', ''), side, corner, model, figure,
                        model - figure, '' if slack is None else '%.1f' % slack, 'yes' if same else 'no'))
    lines += ['', '%d of %d arcs agree' % (agreed, len(rows))]
    if agreed != len(rows):
        lines.append('FAIL %d arcs differ from sign-off by more than 1%% or 0.5 ps' % (len(rows) - agreed))
    with open(out, 'w') as f:
        f.write('\n'.join(lines) + '\n')
    print('liberty_excerpt: %d of %d arcs agree, written to %s' % (agreed, len(rows), out))
    if agreed != len(rows):
        fail('%d arcs differ from sign-off by more than 1%% or 0.5 ps' % (len(rows) - agreed))


if __name__ == '__main__':
    main(sys.argv)
