# ============================================================================
# sat.py : dual-rail capture-frame CNF and test cube search
# ============================================================================

from pysat.solvers import Solver

from netlist import fold

TRUE = "1"
FALSE = "0"
ONE = (TRUE, FALSE)
ZERO = (FALSE, TRUE)
UNKNOWN = (FALSE, FALSE)
CLOCK_ROLES = ("clock_dsp", "clock_fabric")
RESET_ROLES = ("reset_dsp", "reset_fabric")


def negate(literal):
    if literal == TRUE:
        return FALSE
    if literal == FALSE:
        return TRUE
    return -literal


# ----------------------------------------------------------------------------
# Clause building with constant folding
# ----------------------------------------------------------------------------
class Formula:
    def __init__(self):
        self.variables = 0
        self.clauses = []
        self.cache = {}

    def fresh(self):
        self.variables += 1
        return self.variables

    def conjunction(self, literals):
        found = []
        for literal in literals:
            if literal == FALSE:
                return FALSE
            if literal != TRUE and literal not in found:
                found.append(literal)
        if not found:
            return TRUE
        if len(found) == 1:
            return found[0]
        if any(-literal in found for literal in found):
            return FALSE
        key = tuple(sorted(found))
        if key in self.cache:
            return self.cache[key]
        out = self.fresh()
        self.clauses += [[-out, literal] for literal in found]
        self.clauses.append([out] + [-literal for literal in found])
        self.cache[key] = out
        return out

    def disjunction(self, literals):
        return negate(self.conjunction([negate(literal) for literal in literals]))

    def free(self, known):
        one, zero = self.fresh(), self.fresh()
        if known:
            self.clauses.append([one, zero])
        self.clauses.append([-one, -zero])
        return one, zero

    def two_valued(self):
        value = self.fresh()
        return value, -value

    def gate(self, operation, pairs):
        conjunction, disjunction = self.conjunction, self.disjunction
        if operation == "BUF":
            return pairs[0]
        if operation == "NOT":
            return pairs[0][1], pairs[0][0]
        if operation == "CONST0":
            return ZERO
        if operation == "CONST1":
            return ONE
        if operation in ("AND", "NAND"):
            result = conjunction([pair[0] for pair in pairs]), disjunction([pair[1] for pair in pairs])
        elif operation in ("OR", "NOR"):
            result = disjunction([pair[0] for pair in pairs]), conjunction([pair[1] for pair in pairs])
        elif operation in ("XOR", "XNOR"):
            result = pairs[0]
            for one, zero in pairs[1:]:
                result = (disjunction([conjunction([result[0], zero]), conjunction([result[1], one])]),
                          disjunction([conjunction([result[0], one]), conjunction([result[1], zero])]))
        elif operation == "MUX":
            select, low, high = pairs
            result = tuple(disjunction([conjunction([select[1], low[rail]]), conjunction([select[0], high[rail]]),
                                        conjunction([low[rail], high[rail]])]) for rail in (0, 1))
        else:
            raise ValueError(f"unknown operation {operation}")
        if operation in ("NAND", "NOR", "XNOR"):
            return result[1], result[0]
        return result

    # Next state: reset, else a rising clock edge takes the selected data
    def next_state(self, reset, before, after, select, scan_data, data, state):
        edge = self.gate("AND", [(before[1], before[0]), after])
        taken = self.gate("MUX", [select, data, scan_data])
        return self.gate("AND", [reset, self.gate("MUX", [edge, state, taken])])

    # The enable latch is open while its clock is low
    def latch(self, clock, gate, scan_enable, previous):
        return self.gate("MUX", [clock, self.gate("OR", [gate, scan_enable]), previous])

    def differ(self, good, faulty):
        return self.disjunction([self.conjunction([good[0], faulty[1]]), self.conjunction([good[1], faulty[0]])])


# ----------------------------------------------------------------------------
# Capture frame
# ----------------------------------------------------------------------------
class Frame:
    def __init__(self, model, solver="cd19"):
        self.model = model
        self.solver = solver
        self.driver = {out: ("gate", operation, ins) for out, operation, ins in model.gates}
        for index, gate in enumerate(model.clock_gates):
            self.driver[gate.gclk] = ("clock_gate", index, (gate.clk, gate.gate, gate.sce))
        self.rank = self.levelize()
        self.order = sorted(self.driver, key=self.rank.__getitem__)
        self.fanout = {}
        for signal, (_, _, ins) in self.driver.items():
            for source in ins:
                self.fanout.setdefault(source, []).append(signal)
        self.flop_pins = {}
        for index, flop in enumerate(model.flops):
            for signal in (flop.clk, flop.d, flop.si, flop.se, flop.rb):
                if signal >= 0:
                    self.flop_pins.setdefault(signal, set()).add(index)
        self.data_outputs = [signal for signal, _, role in model.outputs if role == "data"]
        self.data_inputs = [signal for signal, _, role in model.inputs if role == "data"]
        self.port_role = {signal: role for signal, _, role in model.inputs}
        self.port_of_role = {role: port for _, port, role in model.inputs}
        self.state_of = {flop.q: index for index, flop in enumerate(model.flops)}
        self.sram_outputs = {signal for sram in model.srams for signal in sram.outputs}
        self.clock_cone = set()
        pending = [flop.clk for flop in model.flops] + [gate.clk for gate in model.clock_gates]
        while pending:
            signal = pending.pop()
            if signal in self.clock_cone:
                continue
            self.clock_cone.add(signal)
            entry = self.driver.get(signal)
            if entry:
                pending += [entry[2][0]] if entry[0] == "clock_gate" else list(entry[2])
        self.constant_cache = {}

    def levelize(self):
        rank = {}
        for start in self.driver:
            stack = [start]
            while stack:
                signal = stack[-1]
                if signal in rank:
                    stack.pop()
                    continue
                pending = [source for source in self.driver[signal][2] if source in self.driver and source not in rank]
                if pending:
                    stack += pending
                    if len(stack) > 4 * len(self.driver) + 8:
                        raise ValueError(f"combinational loop near signal {signal}")
                else:
                    rank[signal] = 1 + max((rank.get(source, 0) for source in self.driver[signal][2]), default=0)
                    stack.pop()
        for signal in range(self.model.signal_count):
            rank.setdefault(signal, 0)
        return rank

    # Port values of a try: a capture clock or a reset port
    def port_values(self, role, test_mode_free):
        low, high = {}, {}
        for signal, _, port_role in self.model.inputs:
            if port_role in CLOCK_ROLES:
                low[signal], high[signal] = 0, int(port_role == role)
            elif port_role in RESET_ROLES:
                low[signal] = high[signal] = int(port_role != role)
            elif port_role in ("scan_en", "scan_in"):
                low[signal] = high[signal] = 0
            elif port_role == "test_mode" and not test_mode_free:
                low[signal] = high[signal] = 1
        return low, high

    def constants(self, role, test_mode_free):
        key = (role, test_mode_free)
        if key not in self.constant_cache:
            fixed_low, fixed_high = self.port_values(role, test_mode_free)
            latches = {}
            phases = []
            for fixed in (fixed_low, fixed_high):
                values = [None] * self.model.signal_count
                for signal, value in fixed.items():
                    values[signal] = value
                for signal in self.order:
                    kind, operation, ins = self.driver[signal]
                    if kind == "gate":
                        values[signal] = fold(operation, [values[source] for source in ins])
                    else:
                        clock, gate, scan_enable = (values[source] for source in ins)
                        latch = fold("MUX", [clock, fold("OR", [gate, scan_enable]), latches.get(operation)])
                        if fixed is fixed_low:
                            latches[operation] = latch
                        values[signal] = fold("AND", [clock, latch])
                phases.append(values)
            self.constant_cache[key] = phases
        return self.constant_cache[key]

    def fanout_cone(self, site):
        cone = {site}
        pending = [site]
        while pending:
            for target in self.fanout.get(pending.pop(), ()):
                if target not in cone:
                    cone.add(target)
                    pending.append(target)
        return cone

    # ------------------------------------------------------------------------
    # One fault, one try. Returns (status, cube, extra): status SAT, UNSAT
    # or ABORT; cube {("state", flop) | ("input", signal): value}
    # ------------------------------------------------------------------------
    def solve(self, site, stuck, role, budget, srams_free=False, test_mode_free=False):
        model = self.model
        low_constants, high_constants = self.constants(role, test_mode_free)
        capture = role in CLOCK_ROLES
        if low_constants[site] == stuck and (site not in self.clock_cone or high_constants[site] == stuck):
            return "UNSAT", None, None
        cone = self.fanout_cone(site)
        observed = sorted({flop for signal in cone for flop in self.flop_pins.get(signal, ())})
        outputs = [signal for signal in self.data_outputs if signal in cone] if capture else []
        if not observed and not outputs:
            return "UNSAT", None, None

        # Fan-in of the observed points
        needed = set()
        pending = list(outputs)
        for index in observed:
            flop = model.flops[index]
            pending += [signal for signal in (flop.q, flop.clk, flop.d, flop.si, flop.se, flop.rb) if signal >= 0]
        while pending:
            signal = pending.pop()
            if signal in needed:
                continue
            needed.add(signal)
            if signal in cone or (low_constants[signal] is None or
                                  (signal in self.clock_cone and high_constants[signal] is None)):
                entry = self.driver.get(signal)
                if entry:
                    pending += list(entry[2])

        formula = Formula()
        good_low, good_high, faulty_low, faulty_high = {}, {}, {}, {}
        sources = {}

        def constant(value):
            return UNKNOWN if value is None else (ONE if value else ZERO)

        def source_pair(signal):
            if signal in self.state_of:
                pair = formula.free(False)
                sources[("state", self.state_of[signal])] = pair
                return pair
            role_of = self.port_role.get(signal)
            if role_of == "data":
                pair = formula.free(False)
                sources[("input", signal)] = pair
                return pair
            if role_of == "test_mode":
                return formula.two_valued()
            if signal in self.sram_outputs:
                if srams_free:
                    pair = formula.two_valued()
                    sources[("sram", signal)] = pair
                    return pair
                return UNKNOWN
            return UNKNOWN

        def evaluate(signal, low, high, faulty):
            entry = self.driver[signal]
            kind, operation, ins = entry
            chosen_low = [faulty_low[source] if faulty and source in cone else good_low[source] for source in ins]
            if kind == "gate":
                low[signal] = formula.gate(operation, chosen_low)
                if signal in self.clock_cone:
                    chosen_high = [(faulty_high if faulty and source in cone else good_high).get(
                        source, (faulty_low if faulty and source in cone else good_low)[source]) for source in ins]
                    high[signal] = formula.gate(operation, chosen_high)
                return
            latch_low = formula.latch(*chosen_low, UNKNOWN)
            low[signal] = formula.gate("AND", [chosen_low[0], latch_low])
            chosen_high = [(faulty_high if faulty and source in cone else good_high).get(source, value)
                           for source, value in zip(ins, chosen_low)]
            high[signal] = formula.gate("AND", [chosen_high[0], formula.latch(*chosen_high, latch_low)])

        for signal in sorted(needed, key=lambda item: (self.rank[item], item)):
            if low_constants[signal] is not None and (signal not in self.clock_cone or
                                                      high_constants[signal] is not None):
                good_low[signal] = constant(low_constants[signal])
                if signal in self.clock_cone:
                    good_high[signal] = constant(high_constants[signal])
            elif signal in self.driver:
                evaluate(signal, good_low, good_high, False)
            else:
                good_low[signal] = source_pair(signal)
                if signal in self.clock_cone:
                    good_high[signal] = good_low[signal]
            if signal in cone:
                if signal == site:
                    faulty_low[signal] = constant(stuck)
                    if signal in self.clock_cone:
                        faulty_high[signal] = faulty_low[signal]
                else:
                    evaluate(signal, faulty_low, faulty_high, True)

        # Differences at the observed points
        def pin(signal, faulty, high=False):
            if signal < 0:
                return ONE
            table_low, table_high = (faulty_low, faulty_high) if faulty and signal in cone else (good_low, good_high)
            if high:
                return table_high.get(signal, table_low[signal])
            return table_low[signal]

        differences = []
        for index in observed:
            flop = model.flops[index]
            states = []
            for faulty in (False, True):
                states.append(formula.next_state(pin(flop.rb, faulty), pin(flop.clk, faulty),
                                                 pin(flop.clk, faulty, True), pin(flop.se, faulty),
                                                 pin(flop.si, faulty), pin(flop.d, faulty), pin(flop.q, False)))
            differences.append(formula.differ(*states))
        for signal in outputs:
            differences.append(formula.differ(pin(signal, False), pin(signal, True)))
        detect = formula.disjunction(differences)
        if detect == FALSE:
            return "UNSAT", None, None
        if detect != TRUE:
            formula.clauses.append([detect])

        with Solver(name=self.solver, bootstrap_with=formula.clauses) as solver:
            solver.set_phases([-variable for variable in range(1, formula.variables + 1)])
            solver.conf_budget(budget)
            answer = solver.solve_limited()
            if answer is None:
                return "ABORT", None, None
            if not answer:
                return "UNSAT", None, None
            assignment = set(solver.get_model())
        cube = {}
        used = []
        for key, (one, zero) in sources.items():
            value = 1 if one in assignment else 0 if zero in assignment else None
            if key[0] == "sram":
                if value is not None:
                    used.append(key[1])
            elif value is not None:
                cube[key] = value
        return "SAT", cube, used
