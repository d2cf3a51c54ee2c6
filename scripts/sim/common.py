import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


class Check:
    def __init__(self, name):
        self.name = name
        self.started = time.time()

    def fail(self, message):
        print(f"FAIL: {self.name}: {message}", flush=True)
        sys.exit(1)

    def passed(self, message):
        print(f"PASS: {self.name}: {message} ({time.time() - self.started:.0f} s)", flush=True)
        sys.exit(0)

    def note(self, message):
        print(f"{self.name}: {message}", flush=True)

    # name=path entries of a level list, the top first
    def level_entries(self, text, option):
        entries = {}
        for entry in (text or "").split():
            name, _, path = entry.partition("=")
            if not name or not path or name in entries:
                self.fail(f"{option} entry '{entry}' is not name=path of a level not yet named")
            entries[name] = path
        if not entries:
            self.fail(f"{option} names no levels")
        return entries

    def need_tools(self, *tools):
        for tool in tools:
            if shutil.which(tool) is None:
                self.fail(f"{tool} not found")

    def need_files(self, *paths):
        for path in paths:
            if not os.path.isfile(path):
                self.fail(f"{path} not found")

    # a step that fails, times out or cannot start fails the check
    def run(self, step, command, log, timeout, env=None):
        started = time.time()
        with open(log, "w") as out:
            try:
                result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT,
                                        env=dict(os.environ, **(env or {})), timeout=timeout)
            except subprocess.TimeoutExpired:
                self.fail(f"{step} timed out after {timeout} s (log {log})")
            except OSError as error:
                self.fail(f"{step} could not start: {error}")
        text = open(log, errors="replace").read()
        self.note(f"{step}: {time.time() - started:.0f} s")
        return result.returncode, text

    def models(self, simulator, folder):
        code, text = self.run(f"{simulator} cell models",
                              [sys.executable, os.path.join(ROOT, "scripts/sim/cell_models.py"),
                               "--simulator", simulator, "--out", folder],
                              os.path.join(folder + ".log"), 120)
        if code != 0:
            self.fail(f"cell models not written: {text.strip().splitlines()[-1:]}")
        return [os.path.join(folder, "cells.v"), os.path.join(folder, "fakeram_256x64.v"),
                os.path.join(ROOT, "sim/fakeram7_64x256.v")]

    # gcc at -O0 halves the build of a full netlist, and the runs stay within a minute or two
    def verilator_build(self, top, sources, folder, options=()):
        objects = os.path.join(folder, "obj")
        binary = os.path.join(objects, f"V{top}")
        if os.path.exists(binary):
            os.remove(binary)
        code, text = self.run("verilator build",
                              ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
                               "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
                               *options, "--top-module", top, "--Mdir", objects, "-j", "2", "--output-split", "20000",
                               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + sources,
                              os.path.join(folder, "build.log"), 1200)
        if code != 0 or not os.path.isfile(binary):
            errors = [line for line in text.splitlines() if line.startswith("%Error")]
            self.fail("verilator build failed: " + " | ".join((errors or text.strip().splitlines())[-4:]))
        return binary


def work_folder(path):
    folder = os.path.abspath(path)
    os.makedirs(folder, exist_ok=True)
    return folder
