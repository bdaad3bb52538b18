/* ------------------------------------------------------------------
 * cordic_bounds.c  Register widths of the phase CORDIC, all inputs
 * ------------------------------------------------------------------
 *
 * Usage: cordic_bounds X_BITS Y_BITS0,Y_BITS1,... [JOBS]
 *
 * Runs the CORDIC's integer arithmetic on every one of the 2^32 input vectors and checks that x after each
 * stored iteration is never negative and fits X_BITS unsigned bits, and that y fits the signed width given for
 * its register (register k holds the vector after iteration 2k). Exit 0 when every value fits, 1 when one does
 * not, 2 when the widths cannot be read or a worker fails.
 */

#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/wait.h>
#include <unistd.h>

#define ITERATIONS 16
#define REGISTERS  7
#define WIDTH      22

static const int32_t angle[ITERATIONS] = {131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                                          652,    326,   163,   81,    41,    20,   10,   5};

/* ------------------------------------------------------------------
 * Arithmetic
 * ------------------------------------------------------------------ */

static int32_t wrap(int64_t value)
{
    value &= (INT64_C(1) << WIDTH) - 1;
    if (value & (INT64_C(1) << (WIDTH - 1))) {
        value -= INT64_C(1) << WIDTH;
    }
    return (int32_t)value;
}

struct extremes {
    int64_t x_min[REGISTERS];
    int64_t x_max[REGISTERS];
    int64_t y_min[REGISTERS];
    int64_t y_max[REGISTERS];
};

static void sweep(uint64_t first, uint64_t step, struct extremes *out)
{
    memset(out, 0, sizeof(*out));
    for (uint64_t n = first; n < (UINT64_C(1) << 32); n += step) {
        int32_t x = (int32_t)(int16_t)(n & 0xFFFF) * 16;
        int32_t y = (int32_t)(int16_t)(n >> 16) * 16;
        if (x < 0) {
            x = wrap(-(int64_t)x);
            y = wrap(-(int64_t)y);
        }
        for (int i = 0; i < ITERATIONS; i++) {
            int32_t x_next;
            if (y < 0) {
                x_next = wrap((int64_t)x - (y >> i));
                y      = wrap((int64_t)y + (x >> i));
            } else {
                x_next = wrap((int64_t)x + (y >> i));
                y      = wrap((int64_t)y - (x >> i));
            }
            x = x_next;
            if (i % 2 == 0 && i / 2 < REGISTERS) {
                int r = i / 2;
                if (x < out->x_min[r]) out->x_min[r] = x;
                if (x > out->x_max[r]) out->x_max[r] = x;
                if (y < out->y_min[r]) out->y_min[r] = y;
                if (y > out->y_max[r]) out->y_max[r] = y;
            }
        }
    }
}

/* ------------------------------------------------------------------
 * Workers and verdict
 * ------------------------------------------------------------------ */

int main(int argc, char **argv)
{
    if (argc < 3 || argc > 4) {
        fprintf(stderr, "cordic_bounds: usage: cordic_bounds X_BITS Y_BITS0,Y_BITS1,... [JOBS]\n");
        return 2;
    }

    int   x_bits = atoi(argv[1]);
    int   y_bits[REGISTERS];
    int   count = 0;
    char *list  = strdup(argv[2]);
    for (char *item = strtok(list, ","); item; item = strtok(NULL, ",")) {
        if (count == REGISTERS) {
            count++;
            break;
        }
        y_bits[count++] = atoi(item);
    }
    free(list);
    if (count != REGISTERS || x_bits < 2 || x_bits > WIDTH) {
        fprintf(stderr, "cordic_bounds: FAIL need an x width and %d y widths, got '%s' '%s'\n", REGISTERS, argv[1],
                argv[2]);
        return 2;
    }
    for (int r = 0; r < REGISTERS; r++) {
        if (y_bits[r] < 2 || y_bits[r] > WIDTH) {
            fprintf(stderr, "cordic_bounds: FAIL y width %d of register %d is out of range\n", y_bits[r], r);
            return 2;
        }
    }
    int jobs = argc == 4 ? atoi(argv[3]) : 4;
    if (jobs < 1 || jobs > 64) {
        fprintf(stderr, "cordic_bounds: FAIL %d jobs\n", jobs);
        return 2;
    }

    /* Each worker sends its extremes back through a pipe */
    int   pipes[64][2];
    pid_t workers[64];
    for (int j = 0; j < jobs; j++) {
        if (pipe(pipes[j]) != 0 || (workers[j] = fork()) < 0) {
            perror("cordic_bounds: FAIL worker");
            return 2;
        }
        if (workers[j] == 0) {
            struct extremes part;
            sweep((uint64_t)j, (uint64_t)jobs, &part);
            _exit(write(pipes[j][1], &part, sizeof(part)) == (ssize_t)sizeof(part) ? 0 : 1);
        }
        close(pipes[j][1]);
    }

    struct extremes all;
    memset(&all, 0, sizeof(all));
    int broken = 0;
    for (int j = 0; j < jobs; j++) {
        struct extremes part;
        int             status;
        ssize_t         got = read(pipes[j][0], &part, sizeof(part));
        waitpid(workers[j], &status, 0);
        if (got != (ssize_t)sizeof(part) || !WIFEXITED(status) || WEXITSTATUS(status) != 0) {
            broken = 1;
            continue;
        }
        for (int r = 0; r < REGISTERS; r++) {
            if (part.x_min[r] < all.x_min[r]) all.x_min[r] = part.x_min[r];
            if (part.x_max[r] > all.x_max[r]) all.x_max[r] = part.x_max[r];
            if (part.y_min[r] < all.y_min[r]) all.y_min[r] = part.y_min[r];
            if (part.y_max[r] > all.y_max[r]) all.y_max[r] = part.y_max[r];
        }
    }
    if (broken) {
        fprintf(stderr, "cordic_bounds: FAIL a worker did not report\n");
        return 2;
    }

    int failures = 0;
    printf("register  iteration  x_min  x_max    y_min    y_max   x_bits  y_bits\n");
    for (int r = 0; r < REGISTERS; r++) {
        int64_t y_limit = INT64_C(1) << (y_bits[r] - 1);
        int64_t x_limit = INT64_C(1) << x_bits;
        int     fits    = all.x_min[r] >= 0 && all.x_max[r] < x_limit && all.y_min[r] >= -y_limit
                   && all.y_max[r] < y_limit;
        printf("%8d  %9d  %5lld  %7lld  %7lld  %7lld  %6d  %6d%s\n", r, 2 * r, (long long)all.x_min[r],
               (long long)all.x_max[r], (long long)all.y_min[r], (long long)all.y_max[r], x_bits, y_bits[r],
               fits ? "" : "  DOES NOT FIT");
        failures += !fits;
    }
    if (failures) {
        printf("cordic_bounds: FAIL %d registers too narrow\n", failures);
        return 1;
    }
    printf("cordic_bounds: PASS every register holds its values for all 2^32 inputs\n");
    return 0;
}
