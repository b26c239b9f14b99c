"""Restore a release's RTL from the working tree's, and give its modules a suffix.

The copy of rtl/ takes each patch in turn and must then match that patch's
checksum file, file for file. Every module that the copy defines is renamed,
where it is defined and where it is instantiated, so that two versions of the
design can stand in one simulation. Cells and macros of the kit are defined
elsewhere and keep their names. The renamed sources are listed in compile
order in files.f of the output folder. With no patch given, the copy is the
working tree's RTL, renamed.
"""
import argparse
import hashlib
import pathlib
import re
import shutil
import subprocess
import sys

FOLDER = "rtl"

# Comments, strings and identifiers of SystemVerilog
TOKEN = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"|[A-Za-z_][A-Za-z0-9_$]*|\S', re.S)
MODULE_LINE = re.compile(r'^\s*(?:module|macromodule)\s+(?:(?:static|automatic)\s+)?([A-Za-z_][A-Za-z0-9_$]*)', re.M)


def fail(text):
    sys.exit(f"rtl_release_restore: {text}")


def apply_patch(folder, patch):
    text = patch.read_text()
    if not re.search(r'^--- ', text, re.M):
        return
    status = subprocess.run(["patch", "-p1", "-s", "-F0", "--no-backup-if-mismatch", "-d", str(folder)],
                            input=text, text=True, capture_output=True)
    if status.returncode != 0:
        fail(f"{patch} does not apply: {status.stdout.strip()} {status.stderr.strip()}")


def check_sums(folder, sums, patch):
    want = {}
    for line in sums.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        digest, _, name = line.partition("  ")
        if not re.fullmatch(r'[0-9a-f]{64}', digest) or not name:
            fail(f"{sums}: unreadable line '{line}'")
        want[name] = digest
    if not want:
        fail(f"{sums} lists no file")
    have = {str(path.relative_to(folder)) for path in (folder / FOLDER).rglob("*") if path.is_file()}
    problems = [f"{name} is missing" for name in sorted(set(want) - have)]
    problems += [f"{name} is not in the release" for name in sorted(have - set(want))]
    for name in sorted(set(want) & have):
        if hashlib.sha256((folder / name).read_bytes()).hexdigest() != want[name]:
            problems.append(f"{name} differs from its checksum")
    if problems:
        fail(f"after {patch}: " + ", ".join(problems) +
             ". Where the working tree's RTL has changed, make rtl-compare-patches writes the patches again.")


def file_list(folder):
    listing = folder / FOLDER / "files.f"
    if not listing.is_file():
        fail(f"{listing} is missing")
    names = [line.split("//")[0].strip() for line in listing.read_text().splitlines()]
    names = [name for name in names if name and not name.startswith("#")]
    missing = [name for name in names if not (folder / name).is_file()]
    if not names or missing:
        fail(f"{listing} lists no file, or missing files: {' '.join(missing)}")
    return names


def rename_modules(sources, suffix):
    """Renames each defined module at its definition and at every instantiation."""
    texts = {name: path.read_text() for name, path in sources.items()}
    modules = set()
    for text in texts.values():
        modules.update(MODULE_LINE.findall(text))
    if not modules:
        fail("no module definitions found")

    renamed = {}
    counts = dict.fromkeys(modules, 0)
    for name, text in texts.items():
        tokens = list(TOKEN.finditer(text))
        code = [match for match in tokens if not match.group().startswith(("//", "/*", '"'))]
        places = []
        for index, match in enumerate(code):
            word = match.group()
            if word not in modules:
                continue
            before = code[index - 1].group() if index > 0 else ""
            after = code[index + 1].group() if index + 1 < len(code) else ""
            defined = before in ("module", "macromodule", "static", "automatic") or \
                (before == ":" and index > 1 and code[index - 2].group() == "endmodule")
            instance = after == "#" or (re.fullmatch(r'[A-Za-z_]\w*', after) and
                                        index + 2 < len(code) and code[index + 2].group() in ("(", "["))
            if not (defined or instance):
                line = text.count("\n", 0, match.start()) + 1
                fail(f"{name}:{line}: '{word}' is used other than as a module definition or instance")
            places.append(match)
            counts[word] += 1
        pieces = []
        position = 0
        for match in places:
            pieces.append(text[position:match.end()])
            pieces.append(suffix)
            position = match.end()
        pieces.append(text[position:])
        renamed[name] = "".join(pieces)
    return renamed, sorted(modules), counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder for the restored and renamed copy")
    parser.add_argument("--release", action="append", default=[],
                        help="patch file without .patch, applied in the order given, with its .sha256 beside it")
    parser.add_argument("--change", help="a patch applied after the checksums, to change the restored RTL on purpose")
    parser.add_argument("--suffix", required=True)
    parser.add_argument("--files", nargs="+", help="sources in compile order (default: the copy's rtl/files.f)")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    restored = out / "restored"
    shutil.rmtree(out, ignore_errors=True)
    shutil.copytree(FOLDER, restored / FOLDER)

    for release in arguments.release:
        patch = pathlib.Path(f"{release}.patch")
        sums = pathlib.Path(f"{release}.sha256")
        for path in (patch, sums):
            if not path.is_file():
                fail(f"{path} is missing")
        apply_patch(restored, patch)
        check_sums(restored, sums, patch)
    if arguments.change:
        if not pathlib.Path(arguments.change).is_file():
            fail(f"{arguments.change} is missing")
        before = {path: path.read_bytes() for path in (restored / FOLDER).rglob("*") if path.is_file()}
        apply_patch(restored, pathlib.Path(arguments.change))
        if all(path.read_bytes() == text for path, text in before.items()):
            fail(f"{arguments.change} changed nothing")

    names = arguments.files or file_list(restored)
    missing = [name for name in names if not (restored / name).is_file()]
    if missing:
        fail(f"sources missing from the copy: {' '.join(missing)}")
    renamed, modules, counts = rename_modules({name: restored / name for name in names}, arguments.suffix)
    listing = []
    for name in names:
        path = out / "renamed" / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(renamed[name])
        listing.append(str(path))
    (out / "files.f").write_text("".join(f"{path}\n" for path in listing))
    uses = sum(counts.values()) - len(modules)
    print(f"rtl_release_restore: {out}: {len(names)} files, {len(modules)} modules renamed with {arguments.suffix}, "
          f"{uses} instantiations")


if __name__ == "__main__":
    main()
