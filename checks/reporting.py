import os
import sys


class CannotRun(Exception):
    pass


class Report:
    def __init__(self, title, path):
        self.path = path
        self.lines = [title, ""]
        self.misses = []

    def add(self, line=""):
        self.lines.append(line)

    def table(self, header, rows):
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        for row in [header] + rows:
            self.add("  ".join(str(cell).rjust(width) if column else str(cell).ljust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())

    def miss(self, text):
        self.misses.append(text)

    def finish(self, error=None):
        if error is not None:
            self.add("")
            self.add(f"CANNOT RUN: {error}")
            verdict = "FAIL"
        else:
            self.add("")
            for text in self.misses:
                self.add(f"MISSED {text}")
            verdict = "FAIL" if self.misses else "PASS"
        self.add(f"{verdict}")
        text = "\n".join(self.lines) + "\n"
        os.makedirs(os.path.dirname(os.path.abspath(self.path)), exist_ok=True)
        with open(self.path, "w") as report:
            report.write(text)
        sys.stdout.write(text)
        return 0 if verdict == "PASS" else 1


def run(title, path, body):
    """Runs body(report) and turns any failure to read or parse into a failed check."""
    report = Report(title, path)
    try:
        body(report)
    except CannotRun as error:
        return report.finish(error=str(error))
    except Exception as error:
        return report.finish(error=f"{type(error).__name__}: {error}")
    return report.finish()


def signed(value):
    return f"{value:+.1f}"


def check_session(folder):
    path = os.path.join(folder, "status")
    if not os.path.exists(path):
        raise CannotRun(f"{folder}: the timing session did not run")
    status = open(path).read().strip()
    if status == "124":
        raise CannotRun(f"{folder}: the timing session timed out")
    if status != "0":
        log = os.path.join(folder, "session.log")
        errors = [line.strip() for line in open(log, errors="replace") if line.startswith(("[ERROR", "Error"))] \
            if os.path.exists(log) else []
        cause = f" ({errors[0]})" if errors else ""
        raise CannotRun(f"{folder}: the timing session ended with status {status}{cause}, see session.log")
