# Verilator build records of the netlist checks

import hashlib
import os


def build_current(build, command, files, record=False):
    # Compare the command and its sources with those of the last build
    # Leave out the job count, which does not change the model
    digest = hashlib.sha256(' '.join(item for item in command if not item.isdigit()).encode())
    for path in files:
        with open(path, 'rb') as handle:
            digest.update(handle.read())
    stamp = os.path.join(build, 'build.stamp')
    if record:
        with open(stamp, 'w') as handle:
            handle.write(digest.hexdigest() + '\n')
        return True
    if not os.path.isfile(stamp):
        return False
    with open(stamp) as handle:
        return handle.read().strip() == digest.hexdigest()
