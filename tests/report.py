import hashlib
import pathlib


def read_pending(path):
    if not path or not pathlib.Path(path).exists():
        return set()
    return {line.split()[0] for line in pathlib.Path(path).read_text().splitlines()
            if line.strip() and not line.startswith("#")}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Report:
    """Items of one check under its prefix, judged against the pending list."""

    def __init__(self, prefix, pending):
        self.prefix = prefix
        self.pending = pending
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail, may_pend=True):
        key = f"{self.prefix}/{name}"
        if ok:
            self.passed += 1
            print(f"PASS {key}: {detail}")
            if key in self.pending:
                self.failed += 1
                print(f"FAIL {key}: listed as pending but passes; remove the row")
        elif may_pend and key in self.pending:
            print(f"PENDING {key}: {detail}")
        else:
            self.failed += 1
            print(f"FAIL {key}: {detail}")

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed or not self.passed else 0
