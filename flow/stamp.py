import hashlib
import sys
from pathlib import Path


# The stamp is rewritten only when a file's content or a setting differs, so make reruns a
# stage on content and never on dates alone.
def main():
    stamp = Path(sys.argv[1])
    files = []
    settings = []
    arguments = iter(sys.argv[2:])
    for argument in arguments:
        if argument == "--var":
            settings.append(next(arguments))
        else:
            files.append(argument)

    lines = []
    for name in sorted(set(files)):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: {name} is missing")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    lines += [f"var  {setting}" for setting in settings]
    text = "\n".join(lines) + "\n"

    old = stamp.read_text() if stamp.exists() else ""
    if text == old:
        return
    changed = sorted(set(text.splitlines()) - set(old.splitlines()))
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    if old:
        for line in changed:
            print(f"{stamp.name}: changed {line.split('  ', 1)[-1]}")


if __name__ == "__main__":
    main()
