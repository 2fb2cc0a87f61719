"""How a check's test shows the output of the check that it runs.

A test runs its check on bad inputs, which the check must fail, and on good
ones, which it must pass. The check's lines are printed indented under a
header that names the case and what the test expects, so that a 'FAIL:'
line that a bad input is meant to bring never starts a line of the log, as
a failure of the check on the design does. The test's own verdict is the
line '<test>: PASS' or '<test>: FAIL' at its end.
"""


def show(test, case, expected, code, output):
    """Print the output of one run of a check under its case header.

    test: the test's name; case: the input; expected: "fail" or "pass";
    code: the check's exit code; output: what it printed.
    """
    wanted = "must fail" if expected == "fail" else "must pass"
    print(f"{test}: case {case} ({wanted}), exit {code}:")
    for line in output.splitlines():
        print(f"    | {line}")
