`timescale 1ns/1ps

package measure_window;

    function automatic real plusarg_ns(string name);
        string text;
        if (!$value$plusargs({name, "=%s"}, text)) begin
            $fatal(1, "no +%s given for the measurement window", name);
        end
        return text.atoreal();
    endfunction

    // clock edges fall on whole half periods, so a small margin settles the window's own edges
    function automatic bit in_window(real time_ns, real from_ns, real to_ns);
        return time_ns > from_ns - 1.0e-3 && time_ns < to_ns + 1.0e-3;
    endfunction

endpackage
