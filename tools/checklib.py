import os
import sys


class CheckError(Exception):
    pass


def result(ok, text):
    print("%s %s" % ("PASS" if ok else "FAIL", text), flush=True)
    return ok


def finish(results):
    # openroad -python turns every sys.exit into a traceback and status 1,
    # so the status is set with os._exit after the output is flushed
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(0 if results and all(results) else 1)


def run(main):
    try:
        results = main()
    except (CheckError, OSError) as error:
        results = [result(False, "cannot run: %s" % error)]
    finish(results)


def restart_in_openroad():
    try:
        import odb  # noqa: F401
        return
    except ImportError:
        pass
    if os.environ.get("ULTX_CHECK_IN_OPENROAD"):
        result(False, "cannot run: openroad -python has no odb module")
        finish([False])
    os.environ["ULTX_CHECK_IN_OPENROAD"] = "1"
    # openroad keeps single-dash words such as -exit for itself, so the
    # scripts take only double-dash options
    command = ["openroad", "-python", "-no_splash", "-no_init", os.path.abspath(sys.argv[0])] + sys.argv[1:]
    try:
        os.execvp(command[0], command)
    except OSError as error:
        result(False, "cannot run: openroad: %s" % error)
        finish([False])


def read_block(path):
    import odb

    # a missing or truncated file aborts the whole process inside read_db
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError("%s is missing or empty" % path)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError("%s holds no block" % path)
    return database, chip.getBlock()


def physical_only(master):
    kind = master.getType()
    return master.isFiller() or kind.startswith("CORE_SPACER") or kind.startswith("CORE_WELLTAP") or kind.startswith("ENDCAP")
