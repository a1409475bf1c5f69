import sys


class Results:
    def __init__(self, path):
        self.stream = open(path, "w")
        self.failures = 0

    def item(self, passed, key, name, text):
        line = f"{'pass' if passed else 'FAIL'} {key} {name}: {text}"
        print(line)
        self.stream.write(line + "\n")
        self.failures += not passed

    def finish(self):
        self.stream.close()
        sys.exit(1 if self.failures else 0)


def run(key, path, body):
    """Run a check's body; an error in it is a failing item, never a pass."""
    results = Results(path)
    try:
        body(results)
    except Exception as error:
        results.item(False, key, "run", f"cannot run: {error}")
    results.finish()
