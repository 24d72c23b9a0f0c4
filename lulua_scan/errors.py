class InputError(Exception):
    """Bad or unsupported input: one object and the rule it breaks."""

    def __init__(self, obj, rule):
        super().__init__(f"{obj}: {rule}")
        self.obj = obj
        self.rule = rule


class CheckFailure(Exception):
    pass
