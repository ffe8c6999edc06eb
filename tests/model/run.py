import importlib.util
import os
import sys
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))


def load(path):
    name = os.path.splitext(os.path.basename(path))[0]
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main(selected):
    sys.path.insert(0, ROOT)
    passed = failed = 0
    for file_name in sorted(os.listdir(HERE)):
        if not (file_name.startswith("test_") and file_name.endswith(".py")):
            continue
        module = load(os.path.join(HERE, file_name))
        for name in sorted(dir(module)):
            test = getattr(module, name)
            if not (name.startswith("test_") and callable(test)):
                continue
            label = "%s::%s" % (file_name, name)
            if selected and not any(word in label for word in selected):
                continue
            try:
                test()
            except Exception:
                failed += 1
                print("FAIL %s" % label)
                traceback.print_exc()
            else:
                passed += 1
                print("ok   %s" % label)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
