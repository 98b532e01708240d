# Open items of the project's checks

import fnmatch


class PendingError(Exception):
    pass


class Pending:
    # A row is KEY:CHECK or KEY:CHECK:ITEM and its reason, with * allowed in KEY and ITEM. Rows of other checks and
    # of the sign-off configurations are left alone.
    def __init__(self, path, key, check):
        self.rows = []
        if path is None:
            return
        if not key:
            raise PendingError("a pending list needs the release's key")
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise PendingError(f"can't read the pending list: {error}")
        for line in lines:
            words = line.split(None, 1)
            if not words or words[0].startswith("#"):
                continue
            parts = words[0].split(":", 2)
            if len(parts) < 2 or parts[1] != check or not fnmatch.fnmatchcase(key, parts[0]):
                continue
            reason = words[1].strip() if len(words) > 1 else ""
            if not reason:
                raise PendingError(f"the row {words[0]} gives no reason")
            item = parts[2] if len(parts) == 3 else None
            self.rows.append({"key": words[0], "item": item, "reason": reason, "failed": False})

    def covers(self, row, item):
        return row["item"] is None or fnmatch.fnmatchcase(item, row["item"])

    # Return the row that lists a failed item, or None
    def listed(self, item):
        for row in self.rows:
            if self.covers(row, item):
                row["failed"] = True
                return row
        return None

    # Return the rows under which nothing failed, leaving out rows of items that this run left out
    def stale(self, known, ran):
        rows = []
        for row in self.rows:
            skipped = [item for item in known if item not in ran and self.covers(row, item)]
            if not row["failed"] and not skipped:
                rows.append(row)
        return rows
