import argparse
import pathlib
import tomllib


def load(path, overrides=()):
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    for item in overrides:
        key, value = item.split("=", 1)
        section = settings
        *parents, name = key.split(".")
        for parent in parents:
            section = section.setdefault(parent, {})
        current = section.get(name)
        if isinstance(current, bool):
            section[name] = value.lower() in ("1", "true", "yes")
        elif isinstance(current, (int, float)):
            section[name] = type(current)(value)
        else:
            section[name] = value
    return settings


def merge(settings, changes):
    for key, value in changes.items():
        if isinstance(value, dict) and isinstance(settings.get(key), dict):
            merge(settings[key], value)
        else:
            settings[key] = value


def tcl_word(value):
    if isinstance(value, bool):
        return "1" if value else "0"
    if isinstance(value, (list, tuple)):
        return "[list " + " ".join(tcl_word(item) for item in value) + "]"
    text = str(value)
    if text and all(character.isalnum() or character in "._-+" for character in text):
        return text
    return "{" + text + "}"


def flatten(settings, prefix=""):
    for key, value in settings.items():
        name = f"{prefix}{key}"
        if isinstance(value, dict):
            yield from flatten(value, name + ".")
        elif isinstance(value, list) and value and isinstance(value[0], dict):
            continue
        else:
            yield name, value


def main():
    parser = argparse.ArgumentParser(description="Write a level's flow settings as Tcl variables.")
    parser.add_argument("settings")
    parser.add_argument("output")
    parser.add_argument("--set", action="append", default=[], metavar="KEY=VALUE")
    parser.add_argument("--grade", help="a grade's settings, whose table for this level changes the level's own")
    arguments = parser.parse_args()

    settings = load(arguments.settings, arguments.set)
    if arguments.grade:
        with open(arguments.grade, "rb") as handle:
            merge(settings, tomllib.load(handle).get(settings["level"], {}))
    lines = [f"set ::cfg({name}) {tcl_word(value)}" for name, value in flatten(settings)]
    output = pathlib.Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
