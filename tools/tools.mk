# Tool commands, filled in with the flow
