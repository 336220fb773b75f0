#!/usr/bin/env python3
"""Documentation check"""

import glob
import io
import os
import re
import sys

import docutils.core
from docutils import nodes

BROKEN_TABLE = """Title
=====

=====  ===
a      b
=====  ===
one    two
toolong_field three
=====  ===
"""

REVIEW = "doc/design_review.rst"
TEST_COLUMN = "Test or run"
CASES = "tests/cases"
MODEL_TESTS = "model/tests"
SOURCE_FOLDERS = ["tests", "model/murphi"]
SOURCE_ENDINGS = (".py", ".sh", ".sv", ".json", ".txt", ".m", "Makefile")
SETTINGS = {"report_level": 2, "halt_level": 5}


def problems(text):
    stream = io.StringIO()
    docutils.core.publish_doctree(text, settings_overrides=dict(SETTINGS, warning_stream=stream))
    return stream.getvalue().strip()


class Tests:
    """Finds the tests, runners and records that a review row names"""

    def __init__(self, root):
        self.root = root
        self.sources = {}
        for folder in SOURCE_FOLDERS:
            for directory, _, files in os.walk(os.path.join(root, folder)):
                for name in files:
                    if name.endswith(SOURCE_ENDINGS):
                        path = os.path.join(directory, name)
                        with open(path, errors="replace") as handle:
                            self.sources[path] = handle.read()
        with open(os.path.join(root, "Makefile")) as handle:
            self.targets = set(re.findall(r"^([\w-]+):", handle.read(), flags=re.M))

    def file(self, name):
        for candidate in (name, os.path.join(CASES, name), os.path.join(MODEL_TESTS, name)):
            path = os.path.join(self.root, candidate)
            if os.path.isfile(path):
                return path
        matches = glob.glob(os.path.join(self.root, CASES, glob.escape(name) + ".*"))
        return matches[0] if len(matches) == 1 else None

    def exists(self, name):
        words = name.split()
        if words[0] == "make":
            return len(words) > 1 and all(word in self.targets for word in words[1:])

        # A model test function, as pytest names it
        if "::" in name:
            module, function = name.split("::", 1)
            path = self.file(module)
            if not path:
                return False
            with open(path) as handle:
                return re.search(rf"^def {re.escape(function)}\(", handle.read(), flags=re.M) is not None

        # A file, with options that its runner must know
        path = self.file(words[0])
        if path:
            with open(path, errors="replace") as handle:
                text = handle.read()
            return all(option in text for option in words[1:])

        # A case or scenario name of a testbench or runner
        if len(words) == 1 and re.fullmatch(r"\w+", name):
            pattern = re.compile(rf"(?<!\w){re.escape(name)}(?!\w)")
            return any(pattern.search(text) for text in self.sources.values())
        return False


def review_rows(text):
    tree = docutils.core.publish_doctree(text, settings_overrides=dict(SETTINGS, warning_stream=io.StringIO()))
    rows = []
    for table in tree.findall(nodes.table):
        titles = [entry.astext().strip() for entry in table.next_node(nodes.thead).findall(nodes.entry)]
        if TEST_COLUMN not in titles:
            continue
        column = titles.index(TEST_COLUMN)
        for row in table.next_node(nodes.tbody).findall(nodes.row):
            cells = [cell for cell in row.children if isinstance(cell, nodes.entry)]
            names = [literal.astext() for literal in cells[column].findall(nodes.literal)]
            rows.append((cells[0].astext().strip(), cells[column].astext().strip(), names))
    return rows


def check_review(path, tests):
    with open(path) as handle:
        rows = review_rows(handle.read())
    if not rows:
        print(f"docs: {path}: no table with a '{TEST_COLUMN}' column")
        return 1
    failed = 0
    for finding, text, names in rows:
        if not names and not text.startswith(("Open", "No test")):
            print(f"docs: {path}: finding {finding} names no test and is neither open nor untestable")
            failed += 1
        for name in names:
            if not tests.exists(name):
                print(f"docs: {path}: finding {finding} names {name}, which is not in the repository")
                failed += 1
    named = sum(len(names) for _, _, names in rows)
    print(f"docs: {path}: {len(rows)} findings, {named} named tests, {failed} missing")
    return failed


def main(paths):
    # Prove each check fails on a bad input first
    if not problems(BROKEN_TABLE):
        print("docs: the check did not catch a malformed table")
        return 1
    tests = Tests(".")
    if tests.exists("webs/no_such_case") or tests.exists("no_such_case_name") or \
            tests.exists("test_pixel.py::test_no_such_test"):
        print("docs: the review check accepted a test that does not exist")
        return 1

    paths = paths or sorted(glob.glob("doc/*.rst"))
    if not paths:
        print("docs: no pages found")
        return 1
    failed = 0
    for path in paths:
        with open(path) as handle:
            found = problems(handle.read())
        if found:
            failed += 1
            print(f"docs: {path}: FAIL")
            print(found[:1500])
        else:
            print(f"docs: {path}: ok")

    # Every test that the review names must be in the repository
    checks = len(paths)
    if os.path.normpath(REVIEW) in map(os.path.normpath, paths):
        checks += 1
        if check_review(REVIEW, tests):
            failed += 1
    print(f"{checks - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
