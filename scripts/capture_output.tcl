# Output capture for the timing scripts, sourced by each of them.
# OpenSTA's own capture command runs its body in a scope of its own and hides every error, so under OpenSTA
# a body that names a variable of its caller captured nothing and the caller
# read an empty report (the router's timer, which the flow runs them in, captured right). This one runs the
# body in the caller's scope and passes any error on, in either timer.
proc capture_output {var_name body} {
  upvar 1 $var_name text
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result options]
  set text [sta::redirect_string_end]
  return -options $options $result
}
