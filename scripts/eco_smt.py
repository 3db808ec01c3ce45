"""Cones of two netlists as one SMT problem, for the patch step of the metal-only ECO.

Random patterns cannot show a change that needs a wide compare to be true, such as a register
address, so the patch step asks an SMT solver instead: for patterns in which a changed end differs
between the two netlists, and for a proof that a patch function equals the changed next state.
The registers and input ports of both netlists are shared variables, by name; held ports are
constants. Every query is answered sat or unsat, and anything else (unknown, a time-out, an error
or an unread answer) stops the step.
"""

import re
import subprocess


class Term:
    """A Boolean SMT expression, with the bitwise operators that the cells' compiled functions use."""

    __slots__ = ("text",)

    def __init__(self, text):
        self.text = text

    @staticmethod
    def of(value):
        if isinstance(value, Term):
            return value.text
        if value == 0:
            return "false"
        raise ValueError("not a Boolean term: %r" % (value,))

    def __and__(self, other):
        return Term("(and %s %s)" % (self.text, Term.of(other)))

    def __or__(self, other):
        return Term("(or %s %s)" % (self.text, Term.of(other)))

    def __xor__(self, other):
        return Term("(xor %s %s)" % (self.text, Term.of(other)))

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


TRUE = Term("true")
FALSE = Term("false")


class SolverError(SystemExit):
    pass


class Problem:
    """Definitions of the nets that the queries name, in the order that they were asked for."""

    def __init__(self):
        self.lines = []
        self.variables = {}
        self.nets = {}

    def variable(self, name):
        if name not in self.variables:
            symbol = "|c%d|" % len(self.variables)
            self.variables[name] = symbol
            self.lines.append("(declare-const %s Bool) ; %s" % (symbol, name.replace("\n", " ")))
        return self.variables[name]

    def net(self, model, tag, net):
        """The symbol of a net of the model, with the cone behind it defined first."""
        canonical = model.netlist.canonical
        net = canonical(net)
        if net == "1'b0":
            return "false"
        if net == "1'b1":
            return "true"
        key = (tag, net)
        if key in self.nets:
            return self.nets[key]
        # depth first without recursion: each gate's inputs are defined before the gate
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.nets or current in ("1'b0", "1'b1"):
                stack.pop()
                continue
            if current in model.cuts:
                name = model.cuts[current]
                if name in model.constants:
                    self.nets[(tag, current)] = "true" if model.constants[name] else "false"
                else:
                    self.nets[(tag, current)] = self.variable(name)
                stack.pop()
                continue
            driver = model.driver.get(current)
            if not driver or not driver[0]:
                # an undriven net is free in the query, as it is in the simulation
                self.nets[(tag, current)] = self.variable("undriven %s %s" % (tag, current))
                stack.pop()
                continue
            name, output = driver
            master, pins = model.netlist.instances[name]
            cell = model.cells[master]
            text = cell.outputs.get(output.split("[")[0])
            if text is None:
                raise SolverError("no function for %s/%s (%s)" % (name, output, master))
            function, variables = model.function(text)
            # a pin that the netlist leaves open reads 0, as in the simulation
            inputs = [canonical(pins[pin]) if pin in pins else "1'b0" for pin in variables]
            inputs = [item if item else "1'b0" for item in inputs]
            waiting = [item for item in inputs if (tag, item) not in self.nets and item not in ("1'b0", "1'b1")]
            if waiting:
                stack.extend(waiting)
                continue
            arguments = [TRUE if item == "1'b1" else FALSE if item == "1'b0" else Term(self.nets[(tag, item)])
                         for item in inputs]
            value = function(TRUE, *arguments) if variables else function(TRUE, 0)
            symbol = "|n%d|" % len(self.nets)
            self.lines.append("(define-fun %s () Bool %s) ; %s %s" % (symbol, Term.of(value), tag, current))
            self.nets[(tag, current)] = symbol
            stack.pop()
        return self.nets[key]

    def end(self, model, tag, key):
        """The next state (or the pin's value) of one end of the model."""
        expression, nets, _ = model.ends[key]
        if expression == "buf":
            return self.net(model, tag, nets["A"])
        function, variables = model.function(expression)
        arguments = [Term(self.net(model, tag, nets[pin])) if pin in nets else FALSE for pin in variables]
        value = function(TRUE, *arguments) if variables else function(TRUE, 0)
        return Term.of(value)


class Solver:
    """One solver process a query, from a command such as 'z3 -smt2 -in'."""

    def __init__(self, command, seconds=120):
        self.command = command
        self.seconds = seconds
        self.queries = 0

    def check(self, problem, assertion, values=()):
        """'sat' with the values of the named variables, or 'unsat' with none."""
        self.queries += 1
        script = list(problem.lines)
        script.append("(assert %s)" % assertion)
        script.append("(check-sat)")
        symbols = [problem.variables[name] for name in values if name in problem.variables]
        if symbols:
            script.append("(get-value (%s))" % " ".join(symbols))
        script.append("(exit)")
        try:
            result = subprocess.run(self.command.split() + ["-T:%d" % self.seconds], input="\n".join(script) + "\n",
                                    capture_output=True, text=True, timeout=self.seconds + 30)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise SolverError("the SMT solver did not answer: %s" % error)
        lines = result.stdout.split("\n", 1)
        verdict = lines[0].strip()
        if verdict == "unsat":
            return "unsat", {}
        if verdict != "sat":
            raise SolverError("the SMT solver answered %r (exit %d): %s" % (verdict, result.returncode,
                                                                             (result.stderr or result.stdout)[-400:]))
        found = dict(re.findall(r"\((\|c\d+\|) (true|false)\)", lines[1] if len(lines) > 1 else ""))
        if len(found) != len(symbols):
            raise SolverError("the SMT solver gave %d of %d values" % (len(found), len(symbols)))
        inverse = {symbol: name for name, symbol in problem.variables.items()}
        return "sat", {inverse[symbol]: value == "true" for symbol, value in found.items()}

    def witnesses(self, problem, difference, names, count):
        """Up to count assignments of the named variables under which the difference holds, each
        unlike the ones before."""
        found = []
        blocking = []
        for _ in range(count):
            assertion = "(and %s %s)" % (difference, " ".join(blocking)) if blocking else difference
            verdict, values = self.check(problem, assertion, names)
            if verdict == "unsat":
                break
            found.append(values)
            literals = [problem.variables[name] if value else "(not %s)" % problem.variables[name]
                        for name, value in sorted(values.items())]
            if not literals:
                break
            blocking.append("(not (and %s))" % " ".join(literals))
        return found
