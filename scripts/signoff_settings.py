import json
import os
import sys
import tomllib

# the kit's corners when a configuration lists none
DEFAULT_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def merge(data, other):
    for key, value in other.items():
        if key not in data:
            data[key] = value
        elif isinstance(value, list) and isinstance(data[key], list):
            data[key] = value + data[key]
        elif isinstance(value, dict) and isinstance(data[key], dict):
            merge(data[key], value)


def read(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    includes = data.pop("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        merge(data, read(include))
    return data


def corner(config, role):
    for entry in config.get("corner", []):
        if entry.get("role") == role:
            return entry["name"]
    return DEFAULT_CORNERS[role]


def design(config):
    with open(config["design"]) as handle:
        return json.load(handle)


# with no modes listed, sign-off times one from the design's flow constraints
def mode_list(config):
    if config.get("mode"):
        return config["mode"]
    sdc = (design(config).get("flow") or {}).get("sdc") or []
    return [{"name": "default", "sdc": sdc}] if sdc else []


def main():
    config_file, what = sys.argv[1], sys.argv[2]
    config = read(config_file)
    modes = mode_list(config)
    if what == "modes":
        print(" ".join(mode["name"] for mode in modes))
    elif what == "sdc":
        mode = next(mode for mode in modes if mode["name"] == sys.argv[3])
        print(" ".join(mode["sdc"]))
    elif what == "vars":
        mode = next(mode for mode in modes if mode["name"] == sys.argv[3])
        print(" ".join("%s %s" % item for item in mode.get("vars", {}).items()))
    elif what == "corner":
        print(corner(config, sys.argv[3]))
    elif what == "macro_libs":
        role = sys.argv[3]
        name = corner(config, role)
        libs = []
        for macro in config.get("macro", []):
            if macro["name"] in sys.argv[4:]:
                continue
            views = macro.get("lib", {})
            lib = views.get(name) or views.get(role)
            if not lib and not views:
                # a kit memory named alone: its one typical view from the platform
                kit_lib = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                       "platforms", "asap7", "lib", "NLDM", macro["name"] + ".lib")
                if os.path.exists(kit_lib):
                    lib = kit_lib
            if lib:
                libs.append(lib)
        print(" ".join(libs))
    elif what == "macro_models":
        models = []
        for macro in config.get("macro", []):
            if macro["name"] in sys.argv[3:]:
                continue
            kit_model = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                     "platforms", config.get("kit", "asap7"), "verilog", macro["name"] + ".v")
            models += macro.get("model") or [kit_model]
        print(" ".join(models))
    elif what == "rtl_files":
        sources = design(config)
        print(" ".join(["+incdir+" + folder for folder in sources.get("inc") or []] + sources["files"]))
    else:
        sys.exit("unknown request %s" % what)


if __name__ == "__main__":
    main()
